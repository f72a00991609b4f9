#!/usr/bin/env python3
"""Writes the order of a level's pins along each edge of its die, from its DEF."""

import re
import sys
from pathlib import Path


def main(def_path, out_path):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    x0, y0, x1, y1 = (int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"pin_order: no PINS section in {def_path}")

    rows = []
    for entry in section[1].split(";\n"):
        name = re.search(r"^\s*- (\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"LAYER (\S+)", entry)
        if not (name and place and layer):
            continue
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        x, y = int(place[1]) / units, int(place[2]) / units
        edges = {"west": abs(x - x0), "east": abs(x1 - x), "south": abs(y - y0), "north": abs(y1 - y)}
        edge = min(edges, key=edges.get)
        along = y if edge in ("west", "east") else x
        rows.append((edge, along, name[1].replace("\\", ""), layer[1], x, y))
    if not rows:
        sys.exit(f"pin_order: no signal pin in {def_path}")

    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    with open(out_path, "w") as handle:
        handle.write("edge,position_um,pin,layer,x_um,y_um\n")
        for edge, along, name, layer, x, y in rows:
            handle.write(f"{edge},{along:.3f},{name},{layer},{x:.3f},{y:.3f}\n")
    print(f"pin_order: {len(rows)} pins of {def_path} in {out_path}")


if __name__ == "__main__":
    main(*sys.argv[1:])
