#!/usr/bin/env python3
"""Writes the shape of every signal pin of a layout, from its DEF, for a later floorplan to place them again."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("out_path")
    args = parser.parse_args()

    if not Path(args.def_path).is_file():
        sys.exit(f"pin_table: no file {args.def_path}")
    text = Path(args.def_path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"pin_table: no PINS section in {args.def_path}")

    rows = []
    entries = [entry for entry in section[2].split(";\n") if entry.strip()]
    if len(entries) != int(section[1]):
        sys.exit(f"pin_table: {args.def_path} declares {section[1]} pins and lists {len(entries)}")
    for entry in entries:
        name = re.search(r"^\s*- (\S+)", entry)[1].replace("\\", "")
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not place:
            sys.exit(f"pin_table: pin {name} has {len(shapes)} shapes and {'a' if place else 'no'} place")
        if place[3] != "N":
            sys.exit(f"pin_table: pin {name} is turned {place[3]}, which the table does not record")
        layer, *box = shapes[0]
        x, y = int(place[1]), int(place[2])
        corners = [x + int(box[0]), y + int(box[1]), x + int(box[2]), y + int(box[3])]
        rows.append((name, layer, *(value / units for value in corners)))

    with open(args.out_path, "w") as handle:
        handle.write("pin,layer,x0_um,y0_um,x1_um,y1_um\n")
        for name, layer, *corners in sorted(rows):
            handle.write(f"{name},{layer}," + ",".join(f"{value:.3f}" for value in corners) + "\n")
    print(f"pin_table: {len(rows)} signal pins of {args.def_path} in {args.out_path}")


if __name__ == "__main__":
    main()
