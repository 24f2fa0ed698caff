#!/usr/bin/env python3
"""Copy a Liberty file with the delay arcs of one pin moved by a fixed time.

Serves as the bad input of the model comparison's selftest. Exit 1 when the
pin or its delay tables are not found.
"""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--shift", type=float, required=True, help="time added to each delay, in the file's unit")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    opening = re.compile(r'^\s*pin\("?' + re.escape(args.pin) + r'"?\)\s*\{')
    inside = False
    in_delay = False
    moved = 0
    lines = []
    with open(args.source) as stream:
        for line in stream:
            if re.match(r"^\s*(pin|bus|pg_pin)\(", line):
                inside = bool(opening.match(line))
            if inside and re.match(r"^\s*cell_(rise|fall)\(", line):
                in_delay = True
            elif in_delay and line.strip().startswith("}"):
                in_delay = False
            elif in_delay and '"' in line and "index_" not in line:
                head, quoted, tail = line.partition('"')
                body, _, rest = tail.rpartition('"')
                body = NUMBER.sub(lambda match: f"{float(match.group()) + args.shift:.5f}", body)
                line = f'{head}"{body}"{rest}'
                moved += 1
            lines.append(line)

    if not moved:
        print(f"shift_liberty_arc: no delay table of pin {args.pin} in {args.source}", file=sys.stderr)
        return 1
    with open(args.target, "w") as stream:
        stream.writelines(lines)
    print(f"shift_liberty_arc: moved {moved} table rows of {args.pin} by {args.shift}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
