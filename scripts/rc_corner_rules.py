#!/usr/bin/env python3
"""Write the kit's extraction rules with the capacitance of one corner."""

import argparse
import re
import sys

NUMBER = r'[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?'
ROW = re.compile(rf'^\s*{NUMBER}(\s+{NUMBER}){{3}}\s*$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('rules')
    parser.add_argument('--capacitance', type=float, required=True,
                        help='factor on coupling and fringe capacitance')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    # Each row of a DIST table is spacing, coupling, fringe and resistance
    rows = 0
    in_table = False
    lines = []
    with open(args.rules) as rules:
        for line in rules:
            if line.startswith('DIST count'):
                in_table = True
            elif line.startswith('END DIST'):
                in_table = False
            elif in_table:
                if not ROW.match(line):
                    sys.exit(f'{args.rules}: unexpected table row: {line.strip()}')
                spacing, coupling, fringe, resistance = line.split()
                line = '{} {:.6g} {:.6g} {}\n'.format(
                    spacing, float(coupling) * args.capacitance,
                    float(fringe) * args.capacitance, resistance)
                rows += 1
            lines.append(line)

    if rows == 0 or in_table:
        sys.exit(f'{args.rules}: no complete DIST table found')
    with open(args.output, 'w') as output:
        output.write(''.join(lines))
    print(f'{args.output}: {rows} rows, capacitance x {args.capacitance}')


if __name__ == '__main__':
    main()
