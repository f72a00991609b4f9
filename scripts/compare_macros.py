#!/usr/bin/env python3
"""Compares the macros of two layouts of a level: every macro's name, location and orientation."""

import argparse
import re
import sys
from pathlib import Path


def read_classes(paths):
    """The class of each cell that the LEF files define."""
    classes = {}
    for path in paths:
        if not Path(path).is_file():
            sys.exit(f"compare_macros: no file {path}")
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS" and name not in classes:
                    classes[name] = words[1]
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return classes


def read_components(path):
    """Each component's master and placement, in microns."""
    if not Path(path).is_file():
        sys.exit(f"compare_macros: no file {path}")
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"compare_macros: no units or components in {path}")
    scale = int(units[1])
    components = {}
    for entry in section[2].split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            sys.exit(f"compare_macros: unreadable component in {path}: {' '.join(words)[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        where = (int(place[2]) / scale, int(place[3]) / scale, place[4]) if place else None
        components[words[1]] = (words[2], where)
    if len(components) != int(section[1]):
        sys.exit(f"compare_macros: {path} declares {section[1]} components and lists {len(components)}")
    return components


def macros(components, classes, path):
    unknown = sorted({master for master, _ in components.values() if master not in classes})
    if unknown:
        sys.exit(f"compare_macros: no LEF for {' '.join(unknown[:5])} of {path}")
    return {name.replace("\\", ""): value for name, value in components.items() if classes[value[0]] == "BLOCK"}


def shown(value):
    master, where = value
    if where is None:
        return f"{master} unplaced"
    return f"{master} at ({where[0]:.3f} {where[1]:.3f}) {where[2]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the earlier layout")
    parser.add_argument("--new", required=True, help="DEF of the layout that must keep its macros")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    classes = read_classes(args.lef)
    base = macros(read_components(args.base), classes, args.base)
    new = macros(read_components(args.new), classes, args.new)
    if not base:
        sys.exit(f"compare_macros: {args.base} has no macro")

    differences = []
    for name in sorted(base.keys() | new.keys()):
        if name not in new:
            differences.append(f"missing: {name}, {shown(base[name])} in the base")
        elif name not in base:
            differences.append(f"added: {name}, {shown(new[name])}")
        elif base[name] != new[name]:
            differences.append(f"moved: {name}, {shown(base[name])} in the base, {shown(new[name])} now")

    for line in differences:
        print(f"  {line}")
    if differences:
        print(f"macro-compare {args.level} FAIL: {len(differences)} of {len(base)} macros differ from {args.base}")
        return 1
    print(f"macro-compare {args.level} PASS: {len(base)} macros, each with the name, place and orientation "
          f"that {args.base} gives it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
