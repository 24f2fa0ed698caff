#!/usr/bin/env python3
"""Copy a GDS without the top cell's instances of one cell, as a bad input."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cell', required=True)
    parser.add_argument('input')
    parser.add_argument('output')
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    target = layout.cell(args.cell)
    if target is None:
        sys.exit(f'{args.input}: no cell {args.cell}')
    top = layout.top_cell()
    removed = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == target.cell_index():
            instance.delete()
            removed += 1
    if removed == 0:
        sys.exit(f'{args.input}: {args.cell} is not placed in {top.name}')
    layout.write(args.output)
    print(f'{args.output}: {removed} instances of {args.cell} taken out')


if __name__ == '__main__':
    main()
