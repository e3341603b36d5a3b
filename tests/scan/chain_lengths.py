#!/usr/bin/env python3
"""Scan chain lengths of a stitched isb_core netlist: chain_lengths.py NETLIST

Follows every chain back from scan_out[k] to scan_in[k] and prints one line per
chain (chain, registers, lockup latches). Exits non-zero if a chain does not
reach its own scan_in.
"""

import re
import sys

CHAIN_COUNT = 4

instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
assign_pattern = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)


def main():
    with open(sys.argv[1]) as netlist:
        text = netlist.read()

    # driver of every net: (cell, instance, input pin to follow)
    drivers = {}
    for cell, name, pins in instance_pattern.findall(text):
        connections = dict(pin_pattern.findall(pins))
        if cell.startswith("sg13g2_sdfrbp"):
            drivers[connections.get("Q")] = ("register", name, connections.get("SCD"))
        elif cell.startswith("sg13g2_dllrq"):
            drivers[connections.get("Q")] = ("lockup", name, connections.get("D"))
        elif cell.startswith("sg13g2_buf"):
            drivers[connections.get("X")] = ("buffer", name, connections.get("A"))
        elif cell.startswith("sg13g2_inv"):
            drivers[connections.get("Y")] = ("inverter", name, connections.get("A"))
    aliases = dict(assign_pattern.findall(text))

    failed = False
    for chain in range(CHAIN_COUNT):
        net = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
        registers = 0
        lockups = 0
        seen = set()
        error = None
        while net != f"scan_in[{chain}]":
            if net in seen:
                error = f"loop at {net}"
                break
            seen.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers:
                error = f"stops at net {net}"
                break
            kind, name, source = drivers[net]
            if kind == "inverter":
                error = f"inverts at {name}"
                break
            if kind == "register":
                registers += 1
            elif kind == "lockup":
                lockups += 1
            net = source
        if error:
            print(f"chain {chain} broken: {error} after {registers} registers")
            failed = True
        else:
            print(f"chain {chain} {registers} {lockups}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
