#!/usr/bin/env python3
"""Pin traces of two releases compared run by run, from tests/trace/tieq_trace.sv"""

import argparse
import json
import os
import re
import sys

STREAMS = ["top", "u_part0", "u_part1", "u_part2", "u_part3", "ahb"]


def run_name(plusargs):
    # "+test=loads +seed=3" is run loads.seed3
    values = dict(re.findall(r"\+(\w+)=(\S+)", plusargs))
    if "test" not in values or len(values) != len(plusargs.split()):
        sys.exit(f"compare_traces.py: cannot name the run '{plusargs}'")
    extra = [f"{key}{value}" for key, value in values.items() if key != "test"]
    return ".".join([values["test"]] + extra)


def list_runs(args):
    # Every bench run of the design files, each once, in their order
    runs = {}
    for design in args.designs:
        with open(design) as file:
            for plusargs in json.load(file)["bench"]["plusargs"]:
                runs.setdefault(run_name(plusargs), plusargs)
    for name, plusargs in runs.items():
        print(name, plusargs)


class Trace:
    def __init__(self, path):
        self.path = path
        self.file = open(path)
        header = self.file.readline().split()
        if not header or header[0] != "fields" or header[1] != "cycle":
            raise ValueError(f"{path}: no fields line")
        self.fields = header[1:]
        self.number = 1

    def lines(self):
        # Yields (cycle, values) and at the end ("end", cycles)
        for line in self.file:
            self.number += 1
            values = line.split()
            if values and values[0] == "end" and len(values) == 2:
                yield "end", int(values[1])
                return
            if len(values) != len(self.fields):
                raise ValueError(f"{self.path}:{self.number}: {len(values)} values, {len(self.fields)} fields")
            yield int(values[0]), values
        yield "cut", None


def compare_stream(before, after, names):
    """The first difference of one stream as text, or None, and the lines compared"""
    if before.fields != after.fields:
        return "the fields differ", 0
    cycles = 0
    for (cycle_a, values_a), (cycle_b, values_b) in zip(before.lines(), after.lines()):
        if cycle_a == "cut" or cycle_b == "cut":
            cut = [name for name, cycle in zip(names, (cycle_a, cycle_b)) if cycle == "cut"]
            return f"the {' and '.join(cut)} trace stops after cycle {cycles}, with no end line", cycles
        if cycle_a == "end" or cycle_b == "end":
            if cycle_a == cycle_b and values_a == values_b:
                return None, cycles
            ended = names[0] if cycle_a == "end" else names[1]
            return f"{ended} ends after cycle {cycles}, the other goes on", cycles
        if values_a != values_b:
            fields = [field for field, a, b in zip(before.fields, values_a, values_b) if a != b]
            shown = ", ".join(f"{field} {values_a[before.fields.index(field)]}/{values_b[before.fields.index(field)]}"
                              for field in fields[:4])
            return f"cycle {cycle_a}: {shown} ({names[0]}/{names[1]})", cycles
        cycles += 1
    return "no end line", cycles


def run_status(folder):
    # The simulator's exit status and the bench's verdict
    try:
        with open(os.path.join(folder, "exit")) as file:
            status = file.read().strip()
        with open(os.path.join(folder, "sim.log"), errors="replace") as file:
            passed = any(line.startswith("BENCH PASS") for line in file)
    except OSError as error:
        return f"no result ({error.strerror}: {error.filename})"
    if status != "0" or not passed:
        return f"exit {status}, {'BENCH PASS' if passed else 'no BENCH PASS'}"
    return None


def compare(args):
    differences = []
    problems = []
    cycles = 0
    for run in args.runs:
        folders = [os.path.join(root, run) for root in (args.before, args.after)]
        for name, folder in zip(args.names, folders):
            status = run_status(folder)
            if status:
                problems.append(f"{run} on {name}: {status}")
        # The earliest difference of the clk_smp streams, else the AHB one's
        found = []
        for stream in STREAMS:
            paths = [os.path.join(folder, f"{stream}.trace") for folder in folders]
            missing = [path for path in paths if not os.path.isfile(path)]
            if missing:
                found.append((-1, f"{stream}: no trace {missing[0]}"))
                continue
            try:
                difference, compared = compare_stream(Trace(paths[0]), Trace(paths[1]), args.names)
            except ValueError as error:
                difference, compared = f"unparsed, {error}", 0
            if stream != "ahb":
                cycles += compared
            if difference:
                found.append((compared if stream != "ahb" else float("inf"), f"{stream}: {difference}"))
        first = min(found, key=lambda item: item[0])[1] if found else None
        print(f"{run}: {'alike' if not first else 'differs, ' + first}")
        if first:
            differences.append(f"{run}, {first}")

    if differences:
        print(f"TRACE-COMPARE FAIL: first difference {differences[0]}; {len(differences)} of {len(args.runs)} runs differ"
              + (f", {len(problems)} did not pass" if problems else ""))
        return 1
    if problems:
        print(f"TRACE-COMPARE FAIL: {problems[0]}; {len(problems)} of {len(args.runs)} runs did not pass")
        return 1
    print(f"TRACE-COMPARE PASS: {len(args.runs)} runs, {len(STREAMS)} streams each, "
          f"{cycles} partition and top clk_smp lines alike between {args.names[0]} and {args.names[1]}")
    return 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

runs = commands.add_parser("runs", help="list the bench runs of the design files")
runs.add_argument("designs", nargs="+")
runs.set_defaults(run=list_runs)

check = commands.add_parser("compare", help="compare the runs' traces of two releases")
check.add_argument("--names", nargs=2, default=["before", "after"])
check.add_argument("before")
check.add_argument("after")
check.add_argument("runs", nargs="+")
check.set_defaults(run=compare)

arguments = parser.parse_args()
sys.exit(arguments.run(arguments) or 0)
