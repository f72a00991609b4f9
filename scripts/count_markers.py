#!/usr/bin/env python3
"""Counts the markers of KLayout DRC reports by rule and fails on any."""

import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path


def main(reports):
    status = 0
    for path in reports:
        if not Path(path).is_file():
            print(f"FAIL {path}: no report")
            status = 1
            continue
        root = ElementTree.parse(path).getroot()
        rules = [category.findtext("name") for category in root.iter("category")]
        if not rules:
            print(f"FAIL {path}: the report names no rule")
            status = 1
            continue
        markers = Counter(item.findtext("category", "").strip("'") for item in root.iter("item"))
        if markers:
            status = 1
            listed = ", ".join(f"{rule} {count}" for rule, count in markers.most_common())
            print(f"FAIL {path}: {sum(markers.values())} markers ({listed})")
        else:
            print(f"ok   {path}: {len(rules)} rules, no marker")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
