"""Antenna ratios from a KLayout report of the stricter antenna deck: antenna_ratios.py LYRDB RULES_JSON"""

# The stricter deck credits a diode only to the layers at or below the one that joins
# it, so it flags nets that the kit's own deck passes. A ratio may stand up to a tenth
# over the rule (220 against 200 for metal). Every other item fails, rules that carry
# no ratio included. One net gives an item for each gate shape and layer, so items
# are grouped by the net's own layer ratios.

import json
import re
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

MARGIN = 1.1
CATEGORY = re.compile(r"^'?(Ant\.[a-z])(?:_(\w+))?'?$")
VALUE = re.compile(r"^\[#(\w+)\] float: ([-+\d.eE]+|nan|inf)$")
POLYGON = re.compile(r"^(polygon|box): ")

# cumulative ratio that each layer's rule reads, as the deck names it
METAL_SUM = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
             "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
             "TopMetal2": "sum_m1_tm2"}
VIA_SUM = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
           "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def fail(text):
    print(f"ERROR {text}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: antenna_ratios.py LYRDB RULES_JSON")
report_path, rules_path = Path(sys.argv[1]), Path(sys.argv[2])
for path in (report_path, rules_path):
    if not path.is_file():
        fail(f"cannot read {path}")

try:
    rules = json.loads(rules_path.read_text())["drc_rules"]
    limits = {"Ant.b": float(rules["Ant_b"]), "Ant.d": float(rules["Ant_d"])}
except (ValueError, KeyError) as error:
    fail(f"{rules_path} gives no Ant_b and Ant_d ({error})")

try:
    root = ET.parse(report_path).getroot()
except ET.ParseError as error:
    fail(f"{report_path} is no report database ({error})")
items = root.find("items")
if items is None:
    fail(f"{report_path} has no items section")

# worst ratio of each flagged net, per rule, with its gate shapes
worst = {}
shapes = {}
failures = []
for item in items:
    category = item.findtext("category", "")
    cell = item.findtext("cell", "")
    match = CATEGORY.match(category)
    if not match:
        fail(f"unparsed category {category!r}")
    rule, layer = match[1], match[2]

    ratios = {}
    shape = None
    for value in item.iter("value"):
        text = (value.text or "").strip()
        found = VALUE.match(text)
        if found:
            ratios[found[1]] = float(found[2])
        elif POLYGON.match(text):
            shape = text
        else:
            fail(f"unparsed value {text!r} in {category}")

    sums = METAL_SUM if rule == "Ant.b" else VIA_SUM if rule == "Ant.d" else None
    if sums is None or layer not in sums:
        failures.append(f"{category.strip(chr(39))} in {cell} at {shape}: the rule allows no margin")
        continue
    if sums[layer] not in ratios:
        fail(f"{category} at {shape} gives no {sums[layer]}")
    net = tuple(sorted((name, value) for name, value in ratios.items() if name.endswith("_ratio")))
    key = (rule, cell, net)
    worst[key] = max(worst.get(key, 0.0), ratios[sums[layer]])
    shapes.setdefault(key, set()).add(shape)

for key, ratio in sorted(worst.items(), key=lambda entry: -entry[1]):
    rule, cell, _ = key
    allowed = limits[rule] * MARGIN
    verdict = "PASS" if ratio <= allowed else "FAIL"
    first = sorted(shapes[key])[0]
    print(f"{verdict} {rule} ratio {ratio:.1f} (rule {limits[rule]:g}, at most {allowed:g}) in {cell}, "
          f"{len(shapes[key])} gate shapes, first {first}")
    if verdict == "FAIL":
        failures.append(f"{rule} ratio {ratio:.1f} in {cell} at {first}")

for text in failures:
    print(f"FAIL {text}")
print(f"antenna: {len(worst)} nets over the rule, {len(failures)} failing")
sys.exit(1 if failures else 0)
