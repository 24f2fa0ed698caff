#!/usr/bin/env python3
"""Count the markers of a KLayout report database (.lyrdb) by rule.

Prints one line a rule that has markers and a total. Exits 1 on markers,
2 on a missing or unreadable report, 0 on none.
"""
import sys
import xml.etree.ElementTree as ET
from collections import Counter


def main(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"lyrdb_count: {path}: {error}")
        return 2
    items = root.find("items")
    categories = root.find("categories")
    if items is None or categories is None:
        print(f"lyrdb_count: {path}: no categories or items section")
        return 2
    rules = [c.findtext("name") for c in categories.iter("category")]
    counts = Counter((item.findtext("category") or "").strip("'") for item in items.iter("item"))
    for rule, count in sorted(counts.items()):
        print(f"{rule}: {count}")
    total = sum(counts.values())
    print(f"{path}: {len(rules)} rules, {total} markers")
    return 1 if total else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: lyrdb_count.py REPORT.lyrdb")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
