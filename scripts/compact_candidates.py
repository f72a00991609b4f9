#!/usr/bin/env python3
"""Smallest partition of each macro arrangement, from the macro LEF, halos, channels and placed logic."""

import math
import re
import sys
from pathlib import Path

HALO = 2.0
MARGIN = 3.78
CHANNEL = 80.0
NARROW_CHANNEL = 40.0
DENSITY = 0.72
SPINE = 100.0
BAND = 313.74
EDGE = (2 * 3.84, 2 * 3.78)
ASPECT = 1.4
DIE_GOAL = 6264000.0
PARTITION_GOAL = 1292000.0


def macro_size(lef):
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef).read_text())
    return float(match[1]), float(match[2])


def figures(path):
    return dict(line.split() for line in Path(path).read_text().splitlines() if line.strip())


def candidates(width, height, logic):
    """Each arrangement: (name, smallest width, smallest height, area lost to channels, note)."""
    halo_w, halo_h = width + 2 * HALO, height + 2 * HALO
    rows = []
    rows.append(("column of four, fifth beside (releases 1.0 to 1.3)",
                 2 * width + CHANNEL + 2 * MARGIN + 2 * 4 * 0.48 + 8.0,
                 4 * height + 4 * CHANNEL + 2 * MARGIN, 4 * CHANNEL * width,
                 "two macros and a channel across"))
    rows.append(("one column of five, pins down, 80 um channels",
                 width + 2 * MARGIN, 5 * height + 5 * CHANNEL + 2 * MARGIN, 5 * CHANNEL * width,
                 "five macros and channels high"))
    rows.append(("one column of five, pins down, 40 um channels",
                 width + 2 * MARGIN, 5 * height + 5 * NARROW_CHANNEL + 2 * MARGIN, 5 * NARROW_CHANNEL * width,
                 "a channel carries a macro's 240 signal nets on about 130 tracks"))
    rows.append(("five turned macros side by side, pins east, 80 um channels",
                 5 * (height + CHANNEL) + 2 * MARGIN, width + 2 * MARGIN, 5 * CHANNEL * width,
                 "Metal4 supply pins turn horizontal, parallel to the Metal5 straps"))
    rows.append(("rows along the edges: two north, a back-to-back pair west, one south-west",
                 2 * halo_w + 2 * MARGIN, 4 * height + 2 * 120.0 + 2 * MARGIN, 0.0,
                 "every pin edge faces a logic region; no channel"))
    macros = 5 * halo_w * halo_h
    out = []
    for name, min_w, min_h, lost, note in rows:
        area = macros + lost + logic / DENSITY
        best = None
        for step in range(0, 2000):
            partition_w = min_w + step
            partition_h = max(min_h, area / partition_w)
            die_w = 2 * partition_w + SPINE + EDGE[0]
            die_h = 2 * partition_h + BAND + EDGE[1]
            die_w, die_h = max(die_w, die_h * ASPECT), max(die_h, die_w / ASPECT)
            if best is None or die_w * die_h < best[1]:
                best = (partition_w * partition_h, die_w * die_h)
        out.append((name, min_w, min_h, best[0], best[1], note))
    return out


def main(lef, partition_figures):
    width, height = macro_size(lef)
    logic = float(figures(partition_figures)["cell_area"])
    print(f"macro {width} x {height} um, halo {HALO} um, routed logic {logic:.0f} um2 at {DENSITY:.0%} "
          f"in its own region, spine {SPINE} um, band {BAND} um")
    print("| arrangement | least width um | least height um | least partition um2 | least die um2 | fits | limit |")
    print("|---|---|---|---|---|---|---|")
    for name, min_w, min_h, partition, die, note in candidates(width, height, logic):
        fits = "yes" if partition <= PARTITION_GOAL and die <= DIE_GOAL else "no"
        print(f"| {name} | {min_w:.2f} | {min_h:.2f} | {partition:.0f} | {die:.0f} | {fits} | {note} |")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
