"""Floorplan and scan checks of the placed isb_core: openroad -python check_floorplan.py ODB CONFIG_MK [SYNTH_ODB]"""

import math
import re
import sys
from pathlib import Path

import odb

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 3.0
KEEPOUT = 300.0
COLUMN_GAP = 120.0
BACK_TO_BACK_GAP = 5.0
CHAINS = 4
SRAM = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# bank: (column, row from the south, orientation)
BANKS = {
    0: (0, 3, "R0"), 1: (1, 3, "R0"),
    2: (0, 2, "MX"), 3: (1, 2, "MX"),
    4: (0, 1, "R0"), 5: (1, 1, "R0"),
    6: (0, 0, "MX"), 7: (1, 0, "MX"),
}

SIDES = {
    "west": ["lrx_clk", "lrx_data", "lrx_ctl"],
    "east": ["hclk", "htx_clk", "htx_data"],
    "north": ["bc_clk", "bc_data", "bc_ctl", "core_clk", "rst_n", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "htx_mark"],
    "south": ["hevt", "test_mode", "scan_en", "scan_in", "scan_out"],
}

failures = 0


def report(name, problems, detail=""):
    global failures
    if problems:
        failures += 1
        shown = "; ".join(problems[:4]) + (f"; and {len(problems) - 4} more" if len(problems) > 4 else "")
        print(f"FAIL {name}: {shown}")
    else:
        print(f"PASS {name}" + (f": {detail}" if detail else ""))


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def microns(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def master_area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


placed_path = Path(sys.argv[1])
config_path = Path(sys.argv[2])
block = load(placed_path)
dbu = block.getDbUnitsPerMicron()
core = microns(block.getCoreArea(), dbu)
core_area = (core[2] - core[0]) * (core[3] - core[1])
keepout = [core[2] - KEEPOUT, core[1], core[2], core[1] + KEEPOUT]
instances = list(block.getInsts())
banks = [inst for inst in instances if inst.getMaster().getName() == SRAM]

# utilization: SRAMs and the synthesized logic (no buffers or ties) over the core outside the keep-out
synthesized = load(sys.argv[3] if len(sys.argv) > 3 else placed_path.parent / "1_synth.odb")
logic = sum(master_area(inst.getMaster(), dbu) for inst in synthesized.getInsts()
            if not inst.getMaster().isBlock() and not re.match(r"sg13g2_(buf|tiehi|tielo)", inst.getMaster().getName()))
sram = sum(master_area(inst.getMaster(), dbu) for inst in banks)
free = core_area - KEEPOUT * KEEPOUT
utilization = 100.0 * (sram + logic) / free
placed = sum(master_area(inst.getMaster(), dbu) for inst in instances)
problems = [] if abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE else [f"{utilization:.1f}% against {UTILIZATION:.0f}%"]
report("utilization", problems, f"{utilization:.1f}% synthesized, {100.0 * placed / free:.1f}% placed, "
       f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")

# keep-out: blocked for placement and on every routing layer, and empty
problems = []
if not any(microns(blockage.getBBox(), dbu) == keepout for blockage in block.getBlockages()):
    problems.append("no placement blockage over it")
covered = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
           if microns(obstruction.getBBox(), dbu) == keepout}
for layer in block.getTech().getLayers():
    if layer.getType() == "ROUTING" and layer.getName() not in covered:
        problems.append(f"no obstruction on {layer.getName()}")
problems += [f"{inst.getName()} inside" for inst in instances if overlaps(microns(inst.getBBox(), dbu), keepout)]
problems += [f"row {row.getName()} inside" for row in block.getRows() if overlaps(microns(row.getBBox(), dbu), keepout)]
for net in block.getNets():
    for wire in net.getSWires():
        if any(overlaps(microns(box, dbu), keepout) for box in wire.getWires()):
            problems.append(f"{net.getName()} grid inside")
            break
report("keep-out", problems, f"{keepout[0]:.2f} {keepout[1]:.2f} {keepout[2]:.2f} {keepout[3]:.2f}")

# banks: two columns, rows of R0 and MX facing two channels, 5 um back to back
problems = []
found = {}
for inst in banks:
    match = re.search(r"g_channel\\?\[(\d+)\\?\]\.g_bank\\?\[(\d+)\\?\]", inst.getName())
    if not match:
        problems.append(f"{inst.getName()} has no bank index")
        continue
    found[4 * int(match[1]) + int(match[2])] = inst
if sorted(found) != list(BANKS):
    problems.append(f"banks {sorted(found)} found")
boxes = {bank: microns(inst.getBBox(), dbu) for bank, inst in found.items()}
for bank, inst in found.items():
    column, row, orientation = BANKS[bank]
    if inst.getOrient() != orientation:
        problems.append(f"bank {bank} is {inst.getOrient()}, not {orientation}")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
        problems.append(f"bank {bank} is {inst.getPlacementStatus()}")
if not problems:
    for bank, (column, row, _) in BANKS.items():
        partner = bank + 1 if column == 0 else bank - 1
        if abs(boxes[bank][1] - boxes[partner][1]) > 0.01:
            problems.append(f"banks {bank} and {partner} are not in one row")
        if column == 0 and abs(boxes[bank][0] - boxes[0][0]) > 0.01 or column == 1 and abs(boxes[bank][0] - boxes[1][0]) > 0.01:
            problems.append(f"bank {bank} is out of its column")
    gap = boxes[1][0] - boxes[0][2]
    if abs(gap - COLUMN_GAP) > 0.5:
        problems.append(f"column gap {gap:.2f} um")
    back_to_back = boxes[2][1] - boxes[4][3]
    if not BACK_TO_BACK_GAP <= back_to_back <= BACK_TO_BACK_GAP + 0.5:
        problems.append(f"rows 4, 5 and 2, 3 stand {back_to_back:.2f} um apart")
    if boxes[6][1] - core[1] > 0.5 or core[3] - boxes[0][3] > 0.5:
        problems.append("the outer rows are not at the core's north and south edges")
    west_column = boxes[0][0] - core[0]
    east_column = core[2] - boxes[1][2]
    if abs(west_column - east_column) > 1.0:
        problems.append(f"array off centre: west column {west_column:.2f} um, east {east_column:.2f} um")
south_channel = boxes[4][1] - boxes[6][3] if not problems else 0
north_channel = boxes[0][1] - boxes[2][3] if not problems else 0
report("macros", problems, f"channels {south_channel:.2f} and {north_channel:.2f} um, "
       f"columns {boxes[0][0] - core[0]:.2f} um" if not problems else "")

# pins: side by interface, north and south pins clear of the banks and the keep-out
die = microns(block.getDieArea(), dbu)
side_of = {}
problems = []
position = {}
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = term.getName()
    base = name.split("[")[0]
    pins = list(term.getBPins())
    if not pins:
        problems.append(f"{name} is not placed")
        continue
    box = microns(pins[0].getBBox(), dbu)
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    edges = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    side = min(edges, key=edges.get)
    position[name] = centre
    side_of[name] = side
    expected = next((side for side, names in SIDES.items() if base in names), None)
    if expected is None:
        problems.append(f"{name} has no side in the plan")
    elif side != expected:
        problems.append(f"{name} on the {side}, not the {expected}")
    if side in ("north", "south"):
        if any(box[0] < bank[2] and bank[0] < box[2] for bank in boxes.values()):
            problems.append(f"{name} stands over a bank")
        if side == "south" and box[2] > keepout[0]:
            problems.append(f"{name} stands on the keep-out")
if not problems:
    lrx = sorted(position[name][1] for name in position if name.startswith(("lrx_data", "lrx_ctl")))
    if not lrx[len(lrx) // 2 - 1] <= position["lrx_clk"][1] <= lrx[len(lrx) // 2]:
        problems.append("lrx_clk is not in the middle of the link pins")
    if min(position[name][1] for name in position if name.startswith(("htx_data", "htx_clk", "hclk"))) < keepout[3]:
        problems.append("host pins reach down beside the keep-out")
    marks = [position[name][0] for name in position if name.startswith("htx_mark")]
    others = [position[name][0] for name in position if side_of[name] == "north" and not name.startswith("htx_mark")]
    if min(marks) < max(others):
        problems.append("htx_mark is not at the northeast corner")
report("pins", problems, f"{len(position)} pins")

# scan: every flip-flop is a scan flop with its scan enable driven
flops = [inst for inst in instances if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
problems = [f"{inst.getName()} is {inst.getMaster().getName()}" for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
for inst in flops:
    enable = inst.findITerm("SCE")
    if enable is not None and enable.getNet() is None:
        problems.append(f"{inst.getName()}/SCE is open")
if not flops:
    problems.append("no flip-flop found")
report("scan flops", problems, f"{len(flops)} scan flops")


# scan chains: traced back from each scan_out through SCD pins, buffers and lockup latches
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


# ports behind a net, through input buffers
def net_of_test(iterm):
    net = iterm.getNet()
    source = driver_of(net) if net else None
    while source is not None and source.getMaster().getName().startswith("sg13g2_buf"):
        net = source.findITerm("A").getNet()
        source = driver_of(net)
    return list(net.getBTerms()) if net else []


problems = []
lengths = []
chained = 0
for chain in range(CHAINS):
    port = block.findBTerm(f"scan_out[{chain}]")
    net = port.getNet() if port else None
    length = 0
    last = driver_of(net) if net else None
    gated = False
    while last is not None and re.match(r"sg13g2_(buf|dlygate|and2)", last.getMaster().getName()):
        if last.getMaster().getName().startswith("sg13g2_and2"):
            gated = any(bterm.getName() == "test_mode" for bterm in net_of_test(last.findITerm("B")))
        last = driver_of(last.findITerm("A").getNet())
    if not gated:
        problems.append(f"scan_out[{chain}] is not gated by test_mode")
    if last is None or not last.getMaster().getName().startswith("sg13g2_sdf"):
        problems.append(f"scan_out[{chain}] is not driven by a scan flop")
        lengths.append(0)
        continue
    if re.search(r"(sync|rst)_stage1", last.getName()):
        problems.append(f"chain {chain} ends on {last.getName()}")
    inst = last
    seen = set()
    while inst is not None and inst.getName() not in seen:
        seen.add(inst.getName())
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_sdf"):
            length += 1
            pin = inst.findITerm("SCD")
        elif master.startswith("sg13g2_dllrq"):
            pin = inst.findITerm("D")
        elif re.match(r"sg13g2_(buf|dlygate)", master):
            pin = inst.findITerm("A")
        else:
            problems.append(f"chain {chain} passes {master} {inst.getName()}")
            break
        net = pin.getNet()
        if net is None:
            problems.append(f"chain {chain} is open at {inst.getName()}")
            break
        if any(bterm.getName() == f"scan_in[{chain}]" for bterm in net.getBTerms()):
            inst = None
            break
        inst = driver_of(net)
    if inst is not None:
        problems.append(f"chain {chain} does not start at scan_in[{chain}]")
    lengths.append(length)
    chained += length
if chained != len(flops):
    problems.append(f"{chained} of {len(flops)} scan flops in chains")
if lengths and max(lengths) - min(lengths) > 1:
    problems.append(f"chains unbalanced: {lengths}")
report("scan chains", problems, "lengths " + " ".join(str(length) for length in lengths))

# routing layers in the flow settings
settings = dict(re.findall(r"^\s*export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*\??=\s*(\S+)", config_path.read_text(), re.M))
problems = [f"{key} is {settings.get(key)}, not {value}"
            for key, value in (("MIN_ROUTING_LAYER", "Metal2"), ("MAX_ROUTING_LAYER", "Metal5")) if settings.get(key) != value]
report("routing layers", problems, "Metal2 to Metal5")

sys.exit(1 if failures else 0)
