#!/usr/bin/env python3
"""Compare the markers of two KLayout report databases rule by rule.

Each rule of the second report is compared with the same rule of the first
by the area its markers cover, so that a marker cut in two at a tile line
still matches. Exits 1 on a difference, 2 on a missing or unreadable report
or rule, 0 when every rule matches.
"""
import argparse
import sys

import klayout.db as db
import klayout.rdb as rdb

DBU = 0.001


def shapes(value):
    """A marker as a region; an edge pair or an edge becomes a thin polygon."""
    region = db.Region()
    if value.is_polygon():
        region.insert(value.polygon().to_itype(DBU))
    elif value.is_box():
        region.insert(value.box().to_itype(DBU))
    elif value.is_edge_pair():
        region.insert(value.edge_pair().to_itype(DBU).polygon(1))
    elif value.is_edge():
        region.insert(db.Edges(value.edge().to_itype(DBU)).extended(1, 1, 1, 1))
    elif value.is_path():
        region.insert(value.path().to_itype(DBU).polygon())
    return region


def load(path):
    report = rdb.ReportDatabase("")
    report.load(path)
    markers = {}
    for category in report.each_category():
        markers[category.name()] = [db.Region(), 0]
    for item in report.each_item():
        name = report.category_by_id(item.category_id()).name()
        entry = markers.setdefault(name, [db.Region(), 0])
        entry[1] += 1
        for value in item.each_value():
            entry[0] += shapes(value)
    for entry in markers.values():
        entry[0].merge()
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect-markers", action="store_true", help="fail unless the first report has markers")
    parser.add_argument("reference")
    parser.add_argument("report")
    args = parser.parse_args()
    try:
        reference, report = load(args.reference), load(args.report)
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
    print(f"{len(report)} rules compared, {total} markers in {args.reference}")
    if args.expect_markers and total == 0:
        print("lyrdb_compare: no markers to compare")
        status = max(status, 1)
    return status


if __name__ == "__main__":
    sys.exit(main())
