#!/usr/bin/env python3
"""Count the markers of a KLayout report database, by category."""
import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def count(path):
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"{path} is not a report database")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ValueError(f"{path} has no categories or items section")
    counts = collections.Counter({category.findtext("name"): 0 for category in categories})
    for item in items:
        name = item.findtext("category", "").strip("'")
        counts[name] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()
    try:
        counts = count(args.report)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        print(f"markers: cannot read the report: {error}")
        return 1
    if not counts:
        print("markers: the report lists no rule")
        return 1
    total = 0
    for name, number in sorted(counts.items()):
        if number:
            print(f"{name}: {number}")
        total += number
    print(f"markers: {total} in {len(counts)} rules")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
