#!/usr/bin/env python3
"""Scan chains of a stitched isb_core netlist: chain_lengths.py NETLIST OUTPUT_DIR"""

import math
import os
import re
import sys

CHAIN_COUNT = 4

instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
assign_pattern = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
input_pattern = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
LOCKUP = re.compile(r"sg13g2_dllrq_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
AND_GATE = re.compile(r"sg13g2_and2_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
CLOCK_MUX = re.compile(r"sg13g2_mux2_\d+$")
OTHER_SEQUENTIAL = re.compile(r"sg13g2_(dfrbp|dfrbpq|dlhq|dlhr|dlhrq|dllr|lgcp|sdfbbp)_\d+$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def clock_group(net, drivers, aliases, inputs):
    """Tree and edge of a clock net, traced as the stitching script does"""
    edge = "rise"
    seen = set()
    while net not in inputs:
        if net in seen:
            raise ValueError(f"clock loop at {net}")
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            raise ValueError(f"clock net {net} has no driver")
        cell, name, pins = drivers[net]
        if BUFFER.match(cell):
            net = pins.get("A")
        elif INVERTER.match(cell):
            edge = "fall" if edge == "rise" else "rise"
            net = pins.get("A")
        elif CLOCK_GATE.match(cell):
            net = pins.get("CLK")
        elif CLOCK_MUX.match(cell):
            return plain(name), edge
        else:
            raise ValueError(f"clock net {net} is driven by {cell} {plain(name)}")
    return net, edge


def source_port(net, drivers, aliases, inputs):
    """Input port behind a net, through buffers"""
    seen = set()
    while net is not None and net not in inputs and net not in seen:
        seen.add(net)
        if net in aliases:
            net = aliases[net]
        elif net in drivers and BUFFER.match(drivers[net][0]):
            net = drivers[net][2].get("A")
        else:
            return None
    return plain(net) if net is not None else None


def edge_phase(edge):
    return 0.0 if edge == "rise" else 0.5


def next_edge(time, edge):
    """First edge of the given kind strictly after time, in shift periods"""
    phase = edge_phase(edge)
    return math.floor(time - phase) + 1 + phase


def latch_output_time(time, edge):
    """When a lockup latch on a clock of this edge passes data that arrives at time.
    The latch is open while its clock is low and closes on the clock's active edge."""
    phase = edge_phase(edge)
    position = (time - phase) % 1.0
    if position >= 0.5:
        return time
    return time - position + 0.5


def main():
    netlist_path, output_dir = sys.argv[1], sys.argv[2]
    with open(netlist_path) as netlist:
        text = netlist.read()

    inputs = set()
    for high, low, name in input_pattern.findall(text):
        if high:
            for bit in range(int(low), int(high) + 1):
                inputs.add(f"{name}[{bit}]")
        else:
            inputs.add(name)

    # driver of every net that a chain or clock may pass through
    drivers = {}
    scan_flops = []
    lockup_count = 0
    other_sequential = []
    for cell, name, pin_text in instance_pattern.findall(text):
        pins = dict(pin_pattern.findall(pin_text))
        for output in ("Q", "X", "Y", "GCLK"):
            if output in pins:
                drivers[pins[output]] = (cell, name, pins)
        if SCAN_FLOP.match(cell):
            scan_flops.append(name)
        elif LOCKUP.match(cell):
            lockup_count += 1
        elif OTHER_SEQUENTIAL.match(cell):
            other_sequential.append(plain(name))
    aliases = dict(assign_pattern.findall(text))

    failures = []
    if other_sequential:
        failures.append(f"{len(other_sequential)} sequential cells without scan, first {other_sequential[0]}")

    # walk every chain back from scan_out to scan_in
    chains = []
    for chain in range(CHAIN_COUNT):
        net = f"scan_out[{chain}]"
        members = []
        seen = set()
        inversions = 0
        error = None
        while net != f"scan_in[{chain}]":
            if net in seen:
                error = f"loop at {net}"
                break
            seen.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            if net in inputs:
                error = f"reaches {net}"
                break
            if net not in drivers:
                error = f"stops at net {plain(net)}"
                break
            cell, name, pins = drivers[net]
            if SCAN_FLOP.match(cell):
                members.append(("register", name, pins))
                net = pins.get("SCD")
            elif LOCKUP.match(cell):
                members.append(("lockup", name, pins))
                net = pins.get("D")
            elif BUFFER.match(cell):
                net = pins.get("A")
            elif AND_GATE.match(cell) and not members and source_port(pins.get("B"), drivers, aliases, inputs) == "test_mode":
                # scan_out's gate, which holds it low in functional mode
                net = pins.get("A")
            elif INVERTER.match(cell):
                inversions += 1
                net = pins.get("A")
            else:
                error = f"passes through {cell} {plain(name)}"
                break
        if error is None and inversions % 2:
            error = "inverts"
        registers = sum(1 for kind, _, _ in members if kind == "register")
        if error:
            failures.append(f"chain {chain} broken, {error} after {registers} registers from scan_out")
        members.reverse()
        chains.append(members)

    # stitching intent
    total = len(scan_flops)
    on_chains = [name for members in chains for kind, name, _ in members if kind == "register"]
    if len(set(on_chains)) != len(on_chains):
        failures.append("a register sits on two chains")
    missing = len(set(scan_flops) - set(on_chains))
    if missing:
        failures.append(f"{missing} of {total} scan flops are on no chain")
    intended = [(chain + 1) * total // CHAIN_COUNT - chain * total // CHAIN_COUNT for chain in range(CHAIN_COUNT)]
    chained_lockups = sum(1 for members in chains for kind, _, _ in members if kind == "lockup")
    if chained_lockups != lockup_count:
        failures.append(f"{lockup_count - chained_lockups} lockup latches are on no chain")

    # Clock groups, lockup latches and the cycle in which each register takes its bit.
    # Times count shift periods from the rising edge before scan_in changes.
    os.makedirs(output_dir, exist_ok=True)
    summaries = []
    positions = []
    for chain, members in enumerate(chains):
        registers = [(name, pins) for kind, name, pins in members if kind == "register"]
        lockups = [name for kind, name, _ in members if kind == "lockup"]
        if len(registers) != intended[chain]:
            failures.append(f"chain {chain} has {len(registers)} registers, the stitching intends {intended[chain]}")
        time = 0.25
        latch_edge = None
        previous_group = None
        group_changes = 0
        offsets = []
        segments = []
        try:
            for kind, name, pins in members:
                if kind == "lockup":
                    latch_edge = clock_group(pins.get("GATE_N"), drivers, aliases, inputs)
                    if previous_group is not None and latch_edge != previous_group:
                        failures.append(f"chain {chain}: lockup {plain(name)} is not on its launching register's clock")
                    time = latch_output_time(time, latch_edge[1])
                    continue
                group = clock_group(pins.get("CLK"), drivers, aliases, inputs)
                if previous_group is not None and group != previous_group:
                    group_changes += 1
                    if latch_edge is None:
                        failures.append(f"chain {chain}: no lockup latch between {previous_group} and {group} "
                                        f"before {plain(name)}")
                if segments and segments[-1][:2] == group:
                    segments[-1] = (*group, segments[-1][2] + 1)
                else:
                    segments.append((*group, 1))
                time = next_edge(time, group[1])
                offsets.append(math.floor(time))
                positions.append((chain, len(offsets) - 1, plain(name), math.floor(time)))
                previous_group = group
                latch_edge = None
        except ValueError as problem:
            failures.append(f"chain {chain}: {problem}")
        if len(lockups) != group_changes:
            failures.append(f"chain {chain}: {len(lockups)} lockup latches for {group_changes} changes of clock group")
        lag = offsets[-1] if offsets else 0
        summaries.append((len(registers), len(lockups), lag))
        print(f"chain {chain}: {len(registers)} registers (intended {intended[chain]}), "
              f"{len(lockups)} lockup latches, scan_out lags scan_in by {lag} cycles")
        print(f"chain {chain} groups: " + ", ".join(f"{root} {edge} {count}" for root, edge, count in segments))
    print(f"{total} scan flops in the netlist, {len(on_chains)} on the chains")

    # chain table and the testbench's view of the registers
    with open(os.path.join(output_dir, "chains.txt"), "w") as table:
        for chain, position, name, offset in positions:
            table.write(f"{chain} {position + 1} {offset} {name}\n")
    longest = max([length for length, _, _ in summaries] + [1])
    with open(os.path.join(output_dir, "scan_sizes.svh"), "w") as include:
        include.write(f"localparam integer LONGEST = {longest};\n")
        include.write(f"localparam integer MAX_LAG = {max([lag for _, _, lag in summaries] + [0])};\n")
    with open(os.path.join(output_dir, "scan_chains.svh"), "w") as include:
        include.write("task automatic load_chain_table;\n")
        for chain, (length, _, lag) in enumerate(summaries):
            include.write(f"    chain_length[{chain}] = {length};\n")
            include.write(f"    chain_lag[{chain}] = {lag};\n")
        for chain, position, _, offset in positions:
            include.write(f"    register_lag[{chain}][{position}] = {offset};\n")
        include.write("endtask\n")
        include.write("task automatic take_snapshot;\n")
        for chain, position, name, _ in positions:
            include.write(f"    snapshot[{chain}][{position}] = dut.\\{name} .Q;\n")
        include.write("endtask\n")

    for failure in failures:
        print(f"SCAN FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
