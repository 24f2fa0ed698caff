#!/usr/bin/env python3
"""Global-route overflow of a level, from its global-route stage log.

Each global route of the stage ends with a congestion table whose Total row
gives the overflow in its last field. The check passes only when the stage
holds at least one table and the last one, whose routes detailed routing
takes, ends at 0; the earlier ones are printed.
"""

import argparse
import re
import sys

TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="the stage log, such as 5_1_grt.log")
    parser.add_argument("--label", default="", help="level named in the verdict")
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f"GRT-OVERFLOW FAIL {args.label}: {error}")
        return 2

    totals = []
    for number, line in enumerate(lines):
        if "Final congestion report" not in line:
            continue
        for row in lines[number + 1:number + 14]:
            if row.startswith("Total"):
                match = TOTAL.match(row)
                if not match:
                    print(f"GRT-OVERFLOW FAIL {args.label}: unparsed line: {row}")
                    return 2
                totals.append(int(match.group(3)))
                break
        else:
            print(f"GRT-OVERFLOW FAIL {args.label}: a congestion report without its Total row")
            return 2

    if not totals:
        print(f"GRT-OVERFLOW FAIL {args.label}: no congestion report in {args.log}")
        return 2
    for index, overflow in enumerate(totals, 1):
        print(f"global route {index} of {len(totals)}: overflow {overflow}")
    if totals[-1]:
        print(f"GRT-OVERFLOW FAIL {args.label}: {totals[-1]} tracks over at the end of the stage")
        return 1
    print(f"GRT-OVERFLOW PASS {args.label}: the stage's last global route ends with no overflow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
