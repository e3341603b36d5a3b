"""Static IR drop of isb_core and isb_chip added per rail: ir_levels.py CORE_REPORT CHIP_REPORT"""

# signoff's ir check judges each level against its own ir_drop_pct (2% in isb_core,
# 1% from the pads to its pins at isb_chip). What it leaves out is that the two drops
# add on one rail, so this script only adds them and holds the sum and the split of
# the limits to the 3% per rail of the requirements.

import json
import re
import sys
from pathlib import Path

BUDGET = 3.0
DROP = re.compile(r"^([-+\d.eE]+) % \(at most ([-+\d.eE]+)\)")

failures = 0


def report(name, passed, text):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")


def drops(path):
    """{rail: (drop %, limit %, status)} from a level's report.json, or an error text."""
    if not Path(path).is_file():
        return f"cannot read {path}"
    try:
        checks = json.loads(Path(path).read_text())["checks"]
    except (ValueError, KeyError) as error:
        return f"{path} is no signoff report ({error})"
    if "ir" not in checks:
        return f"{path} has no ir check"
    found = {}
    for item in checks["ir"].get("items", []):
        rail = item["name"].removeprefix("drop/")
        match = DROP.match(item.get("text", ""))
        if not item["name"].startswith("drop/") or item["status"] == "error" or not match:
            return f"{path}: {item['name']} gave no figure ({item['status']}: {item.get('text', '')})"
        found[rail] = (float(match[1]), float(match[2]), item["status"])
    if not found:
        return f"{path}: the ir check ({checks['ir']['status']}) measured no rail"
    return found


levels = {"isb_core": drops(sys.argv[1]), "isb_chip": drops(sys.argv[2])}
for level, found in levels.items():
    if isinstance(found, str):
        report(level, False, found)
if failures:
    sys.exit(1)

for level, found in levels.items():
    for rail, (drop, limit, status) in sorted(found.items()):
        print(f"{level} {rail}: {drop:.3f} % of {limit:g} % ({status} in signoff)")

core, chip = levels["isb_core"], levels["isb_chip"]
rails = sorted(core.keys() & chip.keys())
report("rails", bool(rails) and core.keys() == chip.keys(),
       f"isb_core {', '.join(sorted(core))}; isb_chip {', '.join(sorted(chip))}")
for rail in rails:
    limits = core[rail][1] + chip[rail][1]
    report(f"split/{rail}", limits <= BUDGET, f"{core[rail][1]:g} % + {chip[rail][1]:g} % = {limits:g} % (at most {BUDGET:g} %)")
    total = core[rail][0] + chip[rail][0]
    report(f"drop/{rail}", total <= BUDGET, f"{core[rail][0]:.3f} % + {chip[rail][0]:.3f} % = {total:.3f} % (at most {BUDGET:g} %)")

print(f"IR drop across levels: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
