#!/usr/bin/env python3
"""Copies of a stitched netlist with one scan connection changed: break_chain.py NETLIST CHAIN_TABLE OUTPUT_DIR"""

import os
import re
import sys


def instance_span(text, name):
    """Start and end of one instance statement"""
    pattern = re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s+\(", re.M)
    match = pattern.search(text)
    if match is None:
        raise SystemExit(f"break_chain: no instance {name}")
    return match.start(), text.index(");", match.end()) + 2


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(\s*(\\\S+ |[^()\s]+)\s*\)", text[start:end])
    if match is None:
        raise SystemExit(f"break_chain: {name} has no pin {pin}")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\(\s*(\\\S+ |[^()\s]+)\s*\)", lambda _: f".{pin}({net})",
                               text[start:end])
    if count != 1:
        raise SystemExit(f"break_chain: {name} has {count} pins {pin}")
    return text[:start] + statement + text[end:]


def main():
    netlist_path, table_path, output_dir = sys.argv[1:4]
    with open(netlist_path) as netlist:
        text = netlist.read()
    registers = {}
    with open(table_path) as table:
        for line in table:
            chain, number, _, name = line.split(maxsplit=3)
            registers[(int(chain), int(number))] = name.strip()
    os.makedirs(output_dir, exist_ok=True)

    # register 700 of chain 1 loses its scan input
    cut = set_pin(text, registers[(1, 700)], "SCD", "1'b0")

    # registers 800 of chain 0 and 900 of chain 1 exchange their scan inputs, so both
    # chains stay whole but neither has the intended length
    first, second = registers[(0, 800)], registers[(1, 900)]
    first_net, second_net = pin_net(text, first, "SCD"), pin_net(text, second, "SCD")
    swap = set_pin(set_pin(text, first, "SCD", second_net), second, "SCD", first_net)

    # register 1200 of chain 2 loads its functional input while the others shift
    scan_enable = set_pin(text, registers[(2, 1200)], "SCE", "1'b0")

    # register 600 of chain 0 shifts only while hevt[0] is low (its scan enable is
    # hevt[0] inverted): a functional input that leaks into a chain, seen only while
    # that input moves, since the chain still traces whole
    leak_register = registers[(0, 600)]
    leak = set_pin(text, leak_register, "SCE", "scan_leak_net")
    place, _ = instance_span(leak, leak_register)
    leak = (leak[:place] + "  wire scan_leak_net;\n"
            + "  sg13g2_inv_1 scan_leak_inv (.A(hevt[0]), .Y(scan_leak_net));\n" + leak[place:])

    # the lockup latch into the hclk group is clocked by core_clk
    lockup = set_pin(text, "scan_lockup_3_1", "GATE_N", "core_clk")

    for case, content in (("cut_link", cut), ("swap_links", swap), ("scan_enable", scan_enable),
                          ("lockup_clock", lockup), ("functional_leak", leak)):
        if content == text:
            raise SystemExit(f"break_chain: {case} left the netlist unchanged")
        with open(os.path.join(output_dir, case + ".v"), "w") as output:
            output.write(content)
    print(f"cut_link: {registers[(1, 700)]} SCD tied low")
    print(f"swap_links: {first} and {second} exchange SCD")
    print(f"scan_enable: {registers[(2, 1200)]} SCE tied low")
    print("lockup_clock: scan_lockup_3_1 GATE_N on core_clk")
    print(f"functional_leak: {leak_register} SCE from hevt[0] inverted")


if __name__ == "__main__":
    main()
