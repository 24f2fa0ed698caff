#!/usr/bin/env python3
"""Cut a window out of a GDS and add rows of known DRC faults beside it."""
import argparse

import klayout.db as db

# IHP SG13G2 layers
ACTIV, GATPOLY, CONT, PSD, NWELL = (1, 0), (5, 0), (6, 0), (14, 0), (31, 0)


def draw_probe(layout, cell):
    """One probe, 15 um long: an NWell tie that runs too far from its
    contact (LU.c) with a small Activ, pSD and GatPoly and a bare contact."""
    def box(layer, left, bottom, right, top):
        cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))

    box(NWELL, -1.0, -1.0, 15.0, 3.0)
    box(ACTIV, 0.0, 0.0, 14.0, 0.6)
    box(PSD, -0.3, -0.3, 2.0, 0.9)
    box(GATPOLY, 0.8, -0.3, 0.93, 0.9)
    box(CONT, 1.4, 0.22, 1.56, 0.38)
    box(ACTIV, 0.5, 1.8, 0.8, 2.1)
    box(PSD, 3.0, 1.8, 3.4, 2.2)
    box(GATPOLY, 5.0, 1.8, 5.2, 2.2)
    box(CONT, 7.0, 1.8, 7.16, 1.96)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--window", type=float, nargs=4, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"), required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--pitch", type=float, default=15.3)
    parser.add_argument("gds")
    parser.add_argument("output")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.cell)
    window = db.DBox(*args.window)
    cut = layout.cell(layout.clip(top.cell_index(), window))
    cut.name = "drc_window"

    probe = layout.create_cell("drc_probe")
    draw_probe(layout, probe)

    # A row of probes along the top edge and a column of turned probes along
    # the right edge, at a pitch just over their length, so that every tile
    # line across the window cuts one of them.
    columns = int(window.width() / args.pitch)
    rows = int(window.height() / args.pitch)
    along = db.DCellInstArray(probe.cell_index(), db.DTrans(window.left, window.top + 10.0),
                              db.DVector(args.pitch, 0), db.DVector(0, 0), columns, 1)
    down = db.DCellInstArray(probe.cell_index(), db.DTrans(db.DTrans.R90, window.right + 10.0, window.bottom),
                             db.DVector(0, args.pitch), db.DVector(0, 0), rows, 1)
    cut.insert(along)
    cut.insert(down)

    # Keep only the window's own tree
    for index in [c.cell_index() for c in layout.top_cells() if c.cell_index() != cut.cell_index()]:
        layout.prune_cell(index, -1)
    layout.write(args.output)
    print(f"{args.output}: window {window} of {args.cell}, {columns} + {rows} probes")


if __name__ == "__main__":
    main()
