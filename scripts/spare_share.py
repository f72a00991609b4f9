#!/usr/bin/env python3
"""Share of spare cells among the placed standard cells of a layout, held to a band."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def read_classes(paths):
    """Class and subclass of each cell that the LEF files define."""
    classes = {}
    for path in paths:
        if not Path(path).is_file():
            sys.exit(f"spare_share: no file {path}")
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS" and name not in classes:
                    classes[name] = tuple(words[1:3])
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of every cell that the layout places")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--low", type=float, required=True, help="least share, in percent")
    parser.add_argument("--high", type=float, required=True, help="largest share, in percent")
    args = parser.parse_args()

    classes = read_classes(args.lef)
    if not Path(args.def_file).is_file():
        sys.exit(f"spare_share: no file {args.def_file}")
    text = Path(args.def_file).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"spare_share: no components in {args.def_file}")

    # standard cells, fill aside; macros and partitions are blocks
    placed = 0
    spares = Counter()
    for entry in section[2].split(";"):
        words = entry.split()
        if not words:
            continue
        name, master = words[1].replace("\\", ""), words[2]
        if master not in classes:
            sys.exit(f"spare_share: no LEF for {master}")
        kind = classes[master]
        if kind[0] != "CORE" or kind[1:] == ("SPACER",):
            continue
        placed += 1
        match = re.match(rf"({re.escape(args.prefix)}\d+)_", name)
        if match:
            spares[match[1]] += 1

    cells = sum(spares.values())
    if not cells:
        print(f"FAIL {args.def_file}: no cell named {args.prefix}* among {placed} placed cells")
        return 1
    share = 100.0 * cells / placed
    sizes = sorted(set(spares.values()))
    print(f"{args.def_file}: {cells} spare cells in {len(spares)} groups of {', '.join(map(str, sizes))}, "
          f"{placed} placed cells without fill, share {share:.2f}%")
    if not args.low <= share <= args.high:
        print(f"FAIL spare share {share:.2f}%, outside {args.low} to {args.high}%")
        return 1
    print(f"ok   spare share {share:.2f}%, within {args.low} to {args.high}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
