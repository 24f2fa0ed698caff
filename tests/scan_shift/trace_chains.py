#!/usr/bin/env python3
"""Trace every scan chain of a flat netlist from scan_out back to scan_in."""

import argparse
import re
import sys

BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb)\w*$")
INVERTERS = re.compile(r"sg13g2_inv\w*$")
SCAN_FLOPS = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOPS = re.compile(r"sg13g2_(dfr|dfs|dllr|dlhq|dlhr|dlhrq|dllrq|edf)\w*$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[A-Za-z_][\w$]*(?:\[\d+\])?|\S")


class ChainError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def parse(path):
    """Return the ports, instances (cell, name, pins) and assigns of a flat module."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    ports = {}
    instances = []
    assigns = {}
    position = 0

    def expression():
        nonlocal position
        if stream[position] == "{":
            position += 1
            bits = []
            while stream[position] != "}":
                if stream[position] != ",":
                    bits.append(stream[position])
                position += 1
            position += 1
            return bits
        bits = [stream[position]]
        position += 1
        return bits

    while position < len(stream):
        word = stream[position]
        if word in ("input", "output", "inout", "wire"):
            kind = word
            position += 1
            width = 1
            if stream[position] == "[":
                high = int(stream[position + 1])
                low = int(stream[position + 3])
                width = high - low + 1
                position += 5
            while stream[position] != ";":
                if stream[position] != ",":
                    if kind != "wire":
                        ports[stream[position]] = width
                position += 1
            position += 1
        elif word == "assign":
            target = stream[position + 1]
            if stream[position + 2] != "=":
                raise ChainError(f"unparsed assign at {target}")
            position += 3
            assigns[target] = stream[position]
            while stream[position] != ";":
                position += 1
            position += 1
        elif word in ("module", "endmodule"):
            while word == "module" and stream[position] != ";":
                position += 1
            position += 1
        elif position + 2 < len(stream) and stream[position + 2] == "(":
            cell, name = word, stream[position + 1]
            position += 3
            pins = {}
            while stream[position] != ")":
                if stream[position] == ",":
                    position += 1
                    continue
                if stream[position] != ".":
                    raise ChainError(f"unparsed connection in {name}: {stream[position]}")
                pin = stream[position + 1]
                position += 3
                bits = expression() if stream[position] != ")" else []
                position += 1
                if len(bits) == 1 and not bits[0].endswith("]"):
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                    if len(bits) == 1:
                        pins[pin] = bits[0]
            position += 1
            if stream[position] != ";":
                raise ChainError(f"unparsed end of {name}")
            position += 1
            instances.append((cell, name, pins))
        else:
            raise ChainError(f"unparsed word {word}")
    return ports, instances, assigns


def read_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "chain":
                lengths[int(fields[1])] = (int(fields[3]), int(fields[5]))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="a hardened block and the chain report of its own netlist")
    parser.add_argument("--block-chains", type=int, default=0,
                        help="chains of each block, so chain n runs through chain n % this of instance n / this")
    parser.add_argument("--block-prefix", default="u_part")
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True)
    args = parser.parse_args()

    blocks = {}
    for entry in args.block:
        cell, report = entry.split("=", 1)
        blocks[cell] = read_lengths(report)

    try:
        ports, instances, assigns = parse(args.netlist)
    except (ChainError, IndexError, ValueError) as error:
        sys.exit(f"trace_chains: {args.netlist}: {error}")

    driver = {}
    scan_flops = set()
    plain_flops = 0
    by_name = {}
    for cell, name, pins in instances:
        by_name[name] = (cell, pins)
        if SCAN_FLOPS.match(cell):
            scan_flops.add(name)
        elif PLAIN_FLOPS.match(cell):
            plain_flops += 1
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (cell in blocks and pin.startswith("scan_out[")):
                driver[net] = (name, pin)

    failures = []
    chains = []
    on_chain = set()
    for chain in range(args.chains):
        net = f"scan_out[{chain}]"
        length = 0
        invert = 0
        route = []
        members = []
        try:
            while net != f"scan_in[{chain}]":
                if net in assigns:
                    net = assigns[net]
                    continue
                if net.startswith("scan_in["):
                    raise ChainError(f"reaches {net}")
                if net not in driver:
                    raise ChainError(f"net {net} has no buffer, inverter, scan flop or block behind it")
                name, pin = driver[net]
                cell, pins = by_name[name]
                if BUFFERS.match(cell):
                    net = pins["A"]
                elif INVERTERS.match(cell):
                    invert ^= 1
                    net = pins["A"]
                elif SCAN_FLOPS.match(cell):
                    if name in on_chain:
                        raise ChainError(f"meets {name} twice")
                    on_chain.add(name)
                    length += 1
                    members.append(name)
                    invert ^= pin == "Q_N"
                    net = pins["SCD"]
                elif cell in blocks:
                    index = int(pin[len("scan_out["):-1])
                    if index not in blocks[cell]:
                        raise ChainError(f"{name} chain {index} is not in its report")
                    expected = f"{args.block_prefix}{chain // args.block_chains}" if args.block_chains else name
                    if name != expected or (args.block_chains and index != chain % args.block_chains):
                        raise ChainError(f"runs through {name} chain {index}")
                    block_length, block_invert = blocks[cell][index]
                    length += block_length
                    invert ^= block_invert
                    route.append(f"{name}.{index}")
                    net = pins[f"scan_in[{index}]"]
                else:
                    raise ChainError(f"net {net} is driven by {cell} {name}")
        except ChainError as error:
            failures.append(f"chain {chain} broken after {length} flops: {error}")
            continue
        chains.append((chain, length, invert, route, members[::-1]))

    missing = len(scan_flops - on_chain)
    if missing:
        failures.append(f"{missing} scan flops of {len(scan_flops)} are on no chain")

    with open(args.report, "w") as handle:
        handle.write(f"# Chains of {args.netlist}, traced by tests/scan_shift/trace_chains.py\n")
        for chain, length, invert, route, _ in chains:
            through = " through " + " ".join(route) if route else ""
            handle.write(f"chain {chain} flops {length} invert {invert}{through}\n")
        handle.write(f"scan flops {len(scan_flops)}, on chains {len(on_chain)}, other flops {plain_flops}\n")
        for failure in failures:
            handle.write(f"FAIL {failure}\n")
        # own flops in shift order, from scan_in on
        for chain, _, _, _, members in chains:
            for position, name in enumerate(members):
                handle.write(f"member {chain} {position} {name}\n")

    if failures:
        for failure in failures:
            print(f"trace_chains: FAIL {failure}")
        sys.exit(1)

    with open(args.include, "w") as handle:
        handle.write(f"// Generated by tests/scan_shift/trace_chains.py from {args.netlist}; do not edit\n")
        handle.write(f"localparam int CHAINS = {args.chains};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{"
                     + ", ".join(str(chain[1]) for chain in chains) + "};\n")
        handle.write("localparam bit CHAIN_INVERT [CHAINS] = '{"
                     + ", ".join(str(chain[2]) for chain in chains) + "};\n")
    for chain, length, invert, _, _ in chains:
        print(f"trace_chains: chain {chain}: {length} flops" + (", inverted" if invert else ""))


if __name__ == "__main__":
    main()
