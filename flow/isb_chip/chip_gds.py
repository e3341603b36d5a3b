# isb_chip GDS: the routed DEF with every cell's layout, the seal ring and fill
#
# Seal ring and fill go into the top cell as plain shapes, so that the GDS holds exactly
# the database's cells.

import os
import re
import sys

import pya

# layers (GDS layer, purpose)
ACTIV = (1, 0)
METALS = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0)]
TOP_METALS = [(126, 0), (134, 0)]
FILL_PURPOSE = 22
NO_FILL_PURPOSE = 23
NO_METAL_FILL = (160, 0)

# Fill squares and their clearances, after the kit's own fill scripts. The pitches keep
# the fill near the middle of each layer's density range.
ACTIV_FILL = {"size": 3.4, "pitch": 5.0, "clearance": 1.5}
METAL_FILL = {"size": 4.0, "pitch": 5.6, "clearance": 2.0}
TOP_METAL_FILL = {"size": 5.0, "pitch": 8.0, "clearance": 3.0}

# Fill stays this far inside the die edge, clear of the seal ring.
SEAL_CLEARANCE = 72.0

tech = pya.Technology()
tech.load(tech_file)  # noqa: F821
options = tech.load_layout_options

# routed database and cell layouts
layout = pya.Layout()
layout.read(in_def, options)  # noqa: F821
top_index = layout.cell(design_name).cell_index()  # noqa: F821

# Outlines from the LEF views, since a cell left without layout has none of its own.
lef_options = tech.load_layout_options
lef_options.lefdef_config.macro_resolution_mode = 1
lef_layout = pya.Layout()
lef_layout.read(in_def, lef_options)  # noqa: F821
outlines = {cell.name: cell.bbox() for cell in lef_layout.each_cell()}

for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in in_files.split():  # noqa: F821
    print(f"reading {name}")
    layout.read(name)

chip = pya.Layout()
chip.dbu = layout.dbu
top = chip.create_cell(design_name)  # noqa: F821
top.copy_tree(layout.cell(design_name))  # noqa: F821
dbu = chip.dbu

empty = [cell.name for cell in chip.each_cell() if cell.is_empty()]
allowed_empty = os.environ.get("GDS_ALLOW_EMPTY", "")
errors = 0
for name in empty:
    if allowed_empty and re.match(allowed_empty, name):
        print(f"cell {name} has no layout here and stays empty")
    else:
        print(f"ERROR: cell {name} has no layout")
        errors += 1

# die from the DEF, since the outermost shapes lie inside it
with open(in_def) as def_file:  # noqa: F821
    def_text = def_file.read()
def_units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text).groups()
die = pya.DBox(*[int(value) / def_units for value in corners]).to_itype(dbu)

# seal ring, flattened into the top cell
seal = pya.Layout()
seal.read(seal_file)  # noqa: F821
seal_top = seal.top_cell()
if seal_top.bbox() != die:
    print(f"ERROR: seal ring {seal_top.bbox()} does not match the die {die}")
    errors += 1
for index in seal.layer_indexes():
    info = seal.get_info(index)
    target = chip.layer(info.layer, info.datatype)
    top.shapes(target).insert(pya.Region(seal_top.begin_shapes_rec(index)))


def layer_region(layer, purpose):
    """Shapes of the top cell and its vias on one layer."""
    index = chip.find_layer(layer, purpose)
    region = pya.Region()
    if index is None:
        return region
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells("VIA_*")
    shapes.select_cells(top.name)
    region.insert(shapes)
    return region


# Nothing is filled over a cell, inside isb_core or over the seal ring.
fill_area = pya.Region(die.enlarged(-round(SEAL_CLEARANCE / dbu), -round(SEAL_CLEARANCE / dbu)))
cells = pya.Region()
for instance in top.each_inst():
    name = chip.cell(instance.cell_index).name
    if not name.startswith("VIA_"):
        cells.insert(instance.bbox() + outlines.get(name, pya.Box()).transformed(instance.cplx_trans))


def fill(name, layer, settings, extra_keep_out=pya.Region()):
    size = round(settings["size"] / dbu)
    pitch = round(settings["pitch"] / dbu)
    clearance = round(settings["clearance"] / dbu)
    keep_out = cells.sized(clearance) + layer_region(*layer).sized(clearance)
    keep_out += layer_region(layer[0], NO_FILL_PURPOSE) + extra_keep_out
    region = (fill_area - keep_out).merged()

    pattern = chip.create_cell(f"fill_{name}")
    target = chip.layer(layer[0], FILL_PURPOSE)
    pattern.shapes(target).insert(pya.Box(0, 0, size, size))
    scratch = chip.create_cell(f"fill_{name}_scratch")
    scratch.fill_region(region, pattern.cell_index(), pya.Box(0, 0, pitch, pitch), die.p1)
    shapes = pya.Region(scratch.begin_shapes_rec(target))
    print(f"fill {name}: {shapes.count()} squares, {shapes.area() * dbu * dbu / 1e6:.3f} mm2")
    top.shapes(target).insert(shapes)
    scratch.delete()
    pattern.delete()


fill("Activ", ACTIV, ACTIV_FILL)
for number, layer in enumerate(METALS, start=1):
    fill(f"Metal{number}", layer, METAL_FILL, layer_region(*NO_METAL_FILL))
for number, layer in enumerate(TOP_METALS, start=1):
    fill(f"TopMetal{number}", layer, TOP_METAL_FILL)

options = pya.SaveLayoutOptions()
options.write_context_info = False
chip.write(out_file, options)  # noqa: F821
print(f"wrote {out_file} with {errors} errors")  # noqa: F821
sys.exit(1 if errors else 0)
