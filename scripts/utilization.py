"""Utilization of isb_core outside the keep-out: openroad -python utilization.py FINAL_ODB SYNTH_ODB"""

# Utilization counts the SRAMs and the synthesized logic (no buffers or ties) against
# the core area less the 300 x 300 um keep-out, as the floorplan was sized. signoff's
# utilisation_pct divides by the whole core and counts every placed cell, so the
# placed figure is printed here on the same area for comparison.

import re
import sys
from pathlib import Path

import odb

TARGET = 53.0
TOLERANCE = 3.0
KEEPOUT = 300.0
SRAM = "RM_IHPSG13_1P_2048x64_c2_bm_bist"


def load(path):
    if not Path(path).is_file():
        print(f"ERROR cannot read {path}")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    if database.getChip() is None:
        print(f"ERROR {path} holds no design")
        sys.exit(1)
    return database.getChip().getBlock()


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


final = load(sys.argv[1])
synthesized = load(sys.argv[2])
dbu = final.getDbUnitsPerMicron()

# core less the keep-out
box = final.getCoreArea()
width = (box.xMax() - box.xMin()) / dbu
height = (box.yMax() - box.yMin()) / dbu
free = width * height - KEEPOUT * KEEPOUT

# synthesized logic and SRAMs
logic = [inst.getMaster() for inst in synthesized.getInsts()
         if not inst.getMaster().isBlock() and not re.match(r"sg13g2_(buf|tiehi|tielo)", inst.getMaster().getName())]
srams = [inst.getMaster() for inst in final.getInsts() if inst.getMaster().getName() == SRAM]
if not logic or len(srams) != 8:
    print(f"ERROR {len(logic)} logic cells in {sys.argv[2]}, {len(srams)} SRAMs in {sys.argv[1]}")
    sys.exit(1)
logic_area = sum(area(master, synthesized.getDbUnitsPerMicron()) for master in logic)
sram_area = sum(area(master, dbu) for master in srams)
utilization = 100.0 * (logic_area + sram_area) / free

# every placed cell but fill and decap
placed = [inst.getMaster() for inst in final.getInsts()
          if not inst.getMaster().isBlock() and not re.match(r"sg13g2_(fill|decap)", inst.getMaster().getName())]
placed_area = sum(area(master, dbu) for master in placed)
placed_utilization = 100.0 * (placed_area + sram_area) / free

print(f"core {width:.2f} x {height:.2f} um, {free / 1e6:.4f} mm2 outside the keep-out")
print(f"SRAMs {sram_area / 1e6:.4f} mm2, synthesized logic {logic_area / 1e6:.4f} mm2 ({len(logic)} cells), "
      f"placed cells {placed_area / 1e6:.4f} mm2 ({len(placed)} cells)")
print(f"placed utilization {placed_utilization:.2f}%")
passed = abs(utilization - TARGET) <= TOLERANCE
print(f"{'PASS' if passed else 'FAIL'} utilization: {utilization:.2f}% (target {TARGET:g} +/- {TOLERANCE:g}%)")
sys.exit(0 if passed else 1)
