#!/usr/bin/env python3
"""Copy a netlist with one known fault, as a bad input for the reset and scan benches."""

import argparse
import re
import sys


def find_instance(text, name):
    escaped = re.escape(name)
    pattern = re.compile(r"^\s*(\S+)\s+\\?" + escaped + r"\s+\(", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"netlist_fault: {len(matches)} instances named {name}")
    start = matches[0].start()
    end = text.index(");", start) + 2
    return matches[0].group(1), start, end


def reconnect(text, name, pin, value):
    cell, start, end = find_instance(text, name)
    body = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\(([^()]*)\)", f".{pin}({value})", body)
    if count != 1:
        sys.exit(f"netlist_fault: {cell} {name} has no pin {pin}")
    old = re.search(r"\." + pin + r"\(([^()]*)\)", body).group(1).strip()
    print(f"netlist_fault: {cell} {name} pin {pin} moved from {old} to {value}")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--drop-reset", metavar="INSTANCE",
                        help="tie the flop's RESET_B inactive")
    parser.add_argument("--cut-scan", metavar="INSTANCE",
                        help="tie the scan flop's SCD low, which cuts its chain")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if args.drop_reset:
        text = reconnect(text, args.drop_reset, "RESET_B", "1'b1")
    if args.cut_scan:
        text = reconnect(text, args.cut_scan, "SCD", "1'b0")
    if not (args.drop_reset or args.cut_scan):
        sys.exit("netlist_fault: no fault given")
    with open(args.output, "w") as handle:
        handle.write(f"// Copy of {args.netlist} with a fault made by scripts/netlist_fault.py\n")
        handle.write(text)


if __name__ == "__main__":
    main()
