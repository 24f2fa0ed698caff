#!/usr/bin/env python3
"""Power of a level by group, from the sign-off's per-instance power.

The clock network is traced in the routed netlist from the clock ports
through buffers, inverters and clock gates down to the registers and
memories, so each flop is known to be free-running or behind a gate.
"""

import argparse
import re
import sys
from collections import defaultdict

CLOCK_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate4sd[0-9]|slgcp|lgcp)_")
GATE_CELLS = re.compile(r"^sg13g2_(slgcp|lgcp)_")
FLOP_CELLS = re.compile(r"^sg13g2_(sdfrbp|dfrbp|sdfbbp|dfrbpq|sdfrbpq)")
PHYSICAL_CELLS = re.compile(r"^sg13g2_(fill|decap|tiehi|tielo|antenna)")
CLOCK_OUTPUTS = ("X", "Y", "GCLK")
QUIET_SWITCHING_W = 0.2e-6

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text.split(";", 1)[1] if text.lstrip().startswith("//") else text
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins)}
        if connections:
            instances[plain(name)] = (cell, connections)
    if not instances:
        sys.exit(f"power_groups: no cell instances read from {path}")
    return instances


def trace_clocks(instances, ports):
    """Clock cells, and for each clock sink the nearest gate above it."""
    loads = defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pin not in CLOCK_OUTPUTS or not CLOCK_CELLS.match(cell):
                loads[net].append((name, pin))
    clock_cells, sinks = {}, {}
    frontier = [(port, None) for port in ports]
    seen = set()
    while frontier:
        net, gate = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, connections = instances[name]
            if CLOCK_CELLS.match(cell) and pin in ("A", "CLK"):
                clock_cells[name] = gate
                below = name if GATE_CELLS.match(cell) else gate
                for output in CLOCK_OUTPUTS:
                    if output in connections:
                        frontier.append((connections[output], below))
            elif pin in ("CLK", "A_CLK", "B_CLK", "clk_smp", "hclk"):
                sinks[name] = gate
    return clock_cells, sinks


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "switching_w" not in header or "total_w" not in header:
            sys.exit(f"power_groups: {path} has no instance table header")
        switching, total = header.index("switching_w"), header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_groups: unparsed line in {path}: {line.strip()}")
            power[plain(fields[0])] = (fields[1], float(fields[switching]), float(fields[total]))
    if not power:
        sys.exit(f"power_groups: {path} lists no instance")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--clock", action="append", default=[], help="clock port (repeat)")
    parser.add_argument("--label", default="", help="run named in the output")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    power = read_power(args.power)
    clock_cells, sinks = trace_clocks(instances, args.clock or ["clk_smp"])
    if not clock_cells:
        sys.exit("power_groups: no clock cell found below " + ", ".join(args.clock or ["clk_smp"]))

    missing = [name for name in instances if name not in power and not PHYSICAL_CELLS.match(instances[name][0])]
    if missing:
        sys.exit(f"power_groups: {len(missing)} netlist instances have no power, such as {missing[0]}")

    groups = defaultdict(lambda: [0, 0.0])
    gates = defaultdict(lambda: [0, 0.0])

    def add(group, watts):
        groups[group][0] += 1
        groups[group][1] += watts

    total = 0.0
    for name, (cell, switching, watts) in power.items():
        total += watts
        if name in clock_cells:
            add("clock tree", watts)
            if GATE_CELLS.match(cell):
                add("clock tree: gates", watts)
        elif FLOP_CELLS.match(cell):
            add("flops", watts)
            if sinks.get(name):
                add("flops: behind a gate", watts)
                gates[sinks[name]][0] += 1
                gates[sinks[name]][1] += watts
            else:
                add("flops: free-running", watts)
            if switching < QUIET_SWITCHING_W:
                add("flops: under 0.2 uW of switching", watts)
        elif cell.startswith("RM_IHPSG13"):
            add("SRAMs", watts)
        elif cell.startswith("tieq_"):
            add("partitions", watts)
        elif PHYSICAL_CELLS.match(cell):
            add("fill, tie and diodes", watts)
        elif re.match(r"^sg13g2_(buf|inv)_", cell):
            add("buffers and inverters", watts)
        else:
            add("logic", watts)

    print(f"power_groups {args.label}: {total * 1e3:.3f} mW over {len(power)} instances")
    for group in ("flops", "flops: free-running", "flops: behind a gate", "flops: under 0.2 uW of switching",
                  "clock tree", "clock tree: gates", "buffers and inverters", "logic", "SRAMs", "partitions",
                  "fill, tie and diodes"):
        count, watts = groups.get(group, [0, 0.0])
        print(f"group\t{group}\t{count}\t{watts * 1e3:.3f}")
    for gate in sorted(gates):
        count, watts = gates[gate]
        print(f"gate\t{gate}\t{count}\t{watts * 1e3:.3f}")


if __name__ == "__main__":
    main()
