#!/usr/bin/env python3
"""Compare the markers of two KLayout report databases rule by rule.

Each rule of the second report is compared with the same rule of the first
by the area its markers cover, so that a marker cut in two at a tile line
still matches. A report of KLayout's deep mode holds a marker once in the
cell where it arises; with --layout, such a marker is placed at every
instance of that cell in the layout, and without it the comparison fails.
Exits 1 on a difference, 2 on a missing or unreadable report or rule, or a
marker that cannot be placed, 0 when every rule matches.
"""
import argparse
import sys

import klayout.db as db
import klayout.rdb as rdb

DBU = 0.001


def shapes(value, trans):
    """A marker as a region, placed by trans; an edge pair or an edge
    becomes a thin polygon."""
    region = db.Region()
    if value.is_polygon():
        region.insert(value.polygon().transformed(trans).to_itype(DBU))
    elif value.is_box():
        region.insert(db.DPolygon(value.box()).transformed(trans).to_itype(DBU))
    elif value.is_edge_pair():
        region.insert(value.edge_pair().transformed(trans).to_itype(DBU).polygon(1))
    elif value.is_edge():
        region.insert(db.Edges(value.edge().transformed(trans).to_itype(DBU)).extended(1, 1, 1, 1))
    elif value.is_path():
        region.insert(value.path().transformed(trans).to_itype(DBU).polygon())
    else:
        raise ValueError(f"marker of an unknown kind: {value}")
    return region


def placements(layout_path, names):
    """Every transformation from a cell of the given names to the layout's top cell."""
    layout = db.Layout()
    layout.read(layout_path)
    if len(layout.top_cells()) != 1:
        raise ValueError(f"{layout_path}: not one top cell")
    top = layout.top_cell()
    found = {name: [] for name in names}
    if top.name in found:
        found[top.name].append(db.DCplxTrans())
    instances = top.begin_instances_rec()
    while not instances.at_end():
        name = instances.inst_cell().name
        if name in found:
            found[name].append(instances.dtrans() * instances.inst_dtrans())
        instances.next()
    return top.name, found


def load(path, layout_path=None, drop=None):
    report = rdb.ReportDatabase("")
    report.load(path)
    cells = {}
    for cell in report.each_cell():
        cells[cell.rdb_id()] = cell.name()
    used = {cells[item.cell_id()] for item in report.each_item() if item.cell_id() in cells}
    roots = {cell.name() for cell in report.each_cell() if not list(cell.each_reference())}
    where = {name: [db.DCplxTrans()] for name in roots}
    if used - roots:
        if layout_path is None:
            raise ValueError(f"{path}: markers in cells {sorted(used - roots)} need --layout")
        top, where = placements(layout_path, used)
        for name in used:
            if not where[name]:
                raise ValueError(f"{path}: cell {name} is not placed under {top}")
    markers = {}
    for category in report.each_category():
        markers[category.name()] = [db.Region(), 0]
    for item in report.each_item():
        name = report.category_by_id(item.category_id()).name()
        if name == drop:
            drop = None
            continue
        entry = markers.setdefault(name, [db.Region(), 0])
        cell = cells.get(item.cell_id())
        if cell not in where:
            raise ValueError(f"{path}: a marker of {name} has no cell")
        for trans in where[cell]:
            entry[1] += 1
            for value in item.each_value():
                entry[0] += shapes(value, trans)
    for entry in markers.values():
        entry[0].merge()
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect-markers", action="store_true", help="fail unless the first report has markers")
    parser.add_argument("--layout", help="the GDS that the reports were made on, to place markers of a deep-mode report")
    parser.add_argument("--drop-one", metavar="RULE", help="leave out the reference's first marker of RULE (a bad input for selftests)")
    parser.add_argument("reference")
    parser.add_argument("report")
    args = parser.parse_args()
    try:
        reference, report = load(args.reference, args.layout, args.drop_one), load(args.report, args.layout)
    except Exception as error:
        print(f"lyrdb_compare: {error}")
        return 2

    status, total = 0, 0
    for rule in sorted(report):
        if rule not in reference:
            print(f"{rule}: not in {args.reference}")
            status = 2
            continue
        area, count = report[rule]
        reference_area, reference_count = reference[rule]
        total += reference_count
        differs = not (area ^ reference_area).is_empty()
        if differs:
            status = max(status, 1)
        if differs or count or reference_count:
            print(f"{rule}: {reference_count} and {count} markers, {'differ' if differs else 'same area'}")
    if args.drop_one:
        print(f"one marker of {args.drop_one} left out of {args.reference}")
    print(f"{len(report)} rules compared, {total} markers in {args.reference}")
    if args.expect_markers and total == 0:
        print("lyrdb_compare: no markers to compare")
        status = max(status, 1)
    return status


if __name__ == "__main__":
    sys.exit(main())
