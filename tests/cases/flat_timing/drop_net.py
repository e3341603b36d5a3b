"""Copies a block SPEF less its first cell-to-cell net: drop_net.py SPEF OUT_SPEF"""

import re
import sys

source, target = sys.argv[1:]
names = {}
driver = None

with open(source) as spef, open(target, "w") as copy:
    lines = iter(spef)
    for line in lines:
        if not line.startswith("*D_NET") or driver:
            match = re.match(r"(\*\d+) (\S+)$", line)
            if match:
                names[match[1]] = match[2]
            copy.write(line)
            continue

        net = [line]
        for line in lines:
            net.append(line)
            if line.startswith("*END"):
                break

        # The net must run from one cell pin to others and reach no block port.
        connections = [entry.split() for entry in net if entry.startswith(("*I ", "*P "))]
        drivers = [fields[1] for fields in connections if fields[0] == "*I" and fields[2] == "O"]
        loads = [fields[1] for fields in connections if fields[0] == "*I" and fields[2] == "I"]
        if len(drivers) == 1 and loads and len(drivers) + len(loads) == len(connections):
            instance, pin = drivers[0].rsplit(":", 1)
            instance = names.get(instance, instance)
            if "\\" not in instance:
                driver = f"{instance}/{pin}"
                continue
        copy.writelines(net)

if not driver:
    sys.exit(f"ERROR no cell-to-cell net in {source}")
print(driver)
