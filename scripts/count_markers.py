#!/usr/bin/env python3
"""Count the markers of a KLayout report database by rule; exit 1 on any."""

import argparse
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('--expect-markers', action='store_true',
                        help='pass only if there are markers (for a bad input)')
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f'{args.report}: {error}')
    top = root.find('categories')
    categories = [] if top is None else [category.findtext('name') for category in top.findall('category')]
    if root.tag != 'report-database' or not categories:
        sys.exit(f'{args.report}: not a report with rules')

    counts = {}
    for item in root.iter('item'):
        rule = (item.findtext('category') or '').strip("'")
        counts[rule] = counts.get(rule, 0) + 1
    for rule, count in sorted(counts.items()):
        print(f'{rule}: {count}')
    total = sum(counts.values())
    print(f'{args.report}: {total} markers over {len(categories)} rules')
    if args.expect_markers:
        sys.exit(0 if total else 1)
    sys.exit(1 if total else 0)


if __name__ == '__main__':
    main()
