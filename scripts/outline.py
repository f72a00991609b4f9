#!/usr/bin/env python3
"""Derive the die outline from the placed cell area of each level, or from synthesis before any placement."""

import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.62
ASPECT = 1.4
ALLOTMENT_UM2 = 7.0e6
SPINE_UM = 100.0
BAND_UM = (250.0, 300.0)
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# one row and eight sites between the die edge and the top's core, so that no rail ends on the edge
EDGE = (8 * SITE_WIDTH, ROW_HEIGHT)

# placed cells grow by the scan flops and by the tree and timing repair
SCAN_GROWTH_UM2 = {"sg13g2_dfrbpq_1": 63.504 - 48.9888, "sg13g2_dfrbp_1": 68.9472 - 52.6176}
TREE_AND_REPAIR = 0.18

# a placed level has its scan flops and setup repair already; the trees and hold repair come on top
TREE_AND_HOLD = 0.04

# the specification's estimates, used for a level that has no synthesis yet
PLANNED = {"rgn_path": (28000, 15.3), "rgn_top": (24000, 16.0)}
MACROS_UM2 = {"rgn_path": 5 * 702.83 * 136.97, "rgn_top": 4 * 416.64 * 118.78}

# smallest partition that holds a column of four macros with 80 um channels and
# room under the last one, and a fifth macro one channel beside the column
MACRO_WIDTH, MACRO_HEIGHT, CHANNEL = 702.83, 136.97, 80.0
PARTITION_MIN = (2 * MACRO_WIDTH + CHANNEL + 4 * ROW_HEIGHT, 4 * MACRO_HEIGHT + 4 * CHANNEL + 8 * ROW_HEIGHT)


def measure(report, level):
    """Cells, cell area and flop area growth from the synthesis cell report."""
    cells = area = growth = 0.0
    for line in Path(report).read_text().splitlines():
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if not match:
            continue
        count, cell_area, name = int(match[1]), float(match[2]), match[3]
        if name == "cells" or name.startswith("RM_IHPSG13") or name == "rgn_path":
            continue
        cells += count
        area += cell_area
        growth += count * SCAN_GROWTH_UM2.get(name, 0.0)
    placed = (area + growth) * (1 + TREE_AND_REPAIR)
    return {"level": level, "source": "synthesis", "cells": int(cells), "cell_area": area,
            "placed_area": placed, "macro_area": MACROS_UM2[level]}


def placed(figures, report, level):
    """Cell area of the placed database, grown by the trees and hold repair still to come."""
    values = dict(line.split() for line in Path(figures).read_text().splitlines() if line.strip())
    entry = measure(report, level)
    entry["source"] = "placement"
    entry["cells"] = int(values["cells"])
    entry["cell_area"] = float(values["cell_area"])
    entry["placed_area"] = float(values["cell_area"]) * (1 + TREE_AND_HOLD)
    return entry


def planned(level):
    cells, mean = PLANNED[level]
    return {"level": level, "source": "planned", "cells": cells, "cell_area": cells * mean,
            "placed_area": cells * mean, "macro_area": MACROS_UM2[level]}


def snap(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main(destination, reports):
    found = {Path(r).parts[-3]: r for r in reports if Path(r).is_file()}
    levels = []
    for level in ("rgn_path", "rgn_top"):
        if level not in found:
            levels.append(planned(level))
            continue
        figures = Path(found[level]).parents[1] / "place" / "figures.txt"
        levels.append(placed(figures, found[level], level) if figures.is_file() else measure(found[level], level))
    for entry in levels:
        entry["area"] = (entry["placed_area"] + entry["macro_area"]) / UTILIZATION
    partition, top = levels
    total = 4 * partition["area"] + top["area"]

    width = math.sqrt(ASPECT * total)
    height = width / ASPECT
    spine = SPINE_UM
    partition_width = (width - spine) / 2
    partition_height = partition["area"] / partition_width
    band = height - 2 * partition_height
    if not BAND_UM[0] <= band <= BAND_UM[1]:
        band = min(max(band, BAND_UM[0]), BAND_UM[1])
        partition_height = (height - band) / 2
        partition_width = partition["area"] / partition_height
        spine = width - 2 * partition_width

    fits = partition_width >= PARTITION_MIN[0] and partition_height >= PARTITION_MIN[1]
    if partition_width < PARTITION_MIN[0]:
        partition_width = PARTITION_MIN[0]
        partition_height = partition["area"] / partition_width
        spine = width - 2 * partition_width
        band = height - 2 * partition_height
    partition_width = snap(partition_width, SITE_WIDTH)
    partition_height = snap(max(partition_height, PARTITION_MIN[1]), ROW_HEIGHT)
    spine = snap(spine, SITE_WIDTH)
    band = snap(band, ROW_HEIGHT)
    die_width = 2 * partition_width + spine + 2 * EDGE[0]
    die_height = 2 * partition_height + band + 2 * EDGE[1]

    print("| level | source | cells | mean cell um2 | placed cells um2 | macros um2 | area at 62% um2 |")
    print("|---|---|---|---|---|---|---|")
    for entry in levels:
        print(f"| {entry['level']} | {entry['source']} | {entry['cells']} | "
              f"{entry['cell_area'] / entry['cells']:.2f} | {entry['placed_area']:.0f} | "
              f"{entry['macro_area']:.0f} | {entry['area']:.0f} |")
    print(f"die {die_width:.2f} x {die_height:.2f} um = {die_width * die_height / 1e6:.3f} mm2 "
          f"(allotment {ALLOTMENT_UM2 / 1e6:.1f}), aspect {die_width / die_height:.3f}")
    print(f"partition {partition_width:.2f} x {partition_height:.2f} um, band {band:.2f} um, "
          f"spine {spine:.2f} um, width set by the macro column: {'no' if fits else 'yes'}")
    if die_width * die_height > ALLOTMENT_UM2:
        print(f"over the allotment by {die_width * die_height / ALLOTMENT_UM2 * 100 - 100:.1f}%")

    outline = Path(destination)
    sources = ", ".join(f"{e['level']} {e['source']} {e['cell_area']:.0f} um2" for e in levels)
    text = (f"# generated by scripts/outline.py from {sources}\n"
            f"set partition_width {partition_width:.2f}\nset partition_height {partition_height:.2f}\n"
            f"set band_height {band:.2f}\nset spine_width {spine:.2f}\n"
            f"set die_width {die_width:.2f}\nset die_height {die_height:.2f}\n"
            f"set die_edge_x {EDGE[0]:.2f}\nset die_edge_y {EDGE[1]:.2f}\n")
    if not outline.is_file() or outline.read_text() != text:
        outline.write_text(text)
    return 0


# release 2.0: 10% below release 1.3's outline, one utilization for both levels, and the
# partition's macros in rows along its edges, pins facing the logic
COMPACT = {"utilization": 0.72, "die_um2": 6264000.0, "partition_um2": 1292000.0, "spine_um": 115.2,
           "band_um": 309.6, "halo_um": 2.0, "core_margin_um": 3.78}
# the router's cells are 7.2 um squares from the die's origin; the spine's and the band's edges
# fall on their boundaries, so that no column or row at a mouth is cut to a sliver
GCELL = 7.2
# widest row: two macros side by side, each with its halo, between the core margins
COMPACT_MIN_WIDTH = 2 * (MACRO_WIDTH + 2 * COMPACT["halo_um"]) + 2 * COMPACT["core_margin_um"]
# tallest column: a row at each edge and a back-to-back pair, with a logic band at each pin edge
LOGIC_BAND_UM = 120.0
COMPACT_MIN_HEIGHT = 4 * MACRO_HEIGHT + 2 * LOGIC_BAND_UM + 2 * COMPACT["core_margin_um"]


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def compact(destination, figures):
    """Release 2.0's outline from release 1.3's routed content of each level."""
    content = {}
    for path in figures:
        values = dict(line.split() for line in Path(path).read_text().splitlines() if line.strip())
        level = Path(path).parts[-3]
        own_macros = MACROS_UM2[level]
        content[level] = float(values["cell_area"]) + own_macros
    partition_area = content["rgn_path"] / COMPACT["utilization"]
    top_area = content["rgn_top"] / COMPACT["utilization"]
    total = 4 * partition_area + top_area

    partition_width = snap(max(COMPACT_MIN_WIDTH, math.sqrt(partition_area)), SITE_WIDTH)
    spine = COMPACT["spine_um"]
    band = COMPACT["band_um"]
    west = snap(partition_width + EDGE[0], GCELL) - partition_width
    die_width = west + 2 * partition_width + spine + EDGE[0]
    # the tallest partition, in whole rows, that keeps the die within its goal
    partition_height = snap_down((die_width / ASPECT - band - 2 * EDGE[1]) / 2, ROW_HEIGHT)
    while True:
        south = snap(partition_height + EDGE[1], GCELL) - partition_height
        die_height = south + 2 * partition_height + band + EDGE[1]
        if die_width * die_height <= COMPACT["die_um2"] or partition_height < COMPACT_MIN_HEIGHT:
            break
        partition_height -= ROW_HEIGHT
    if partition_height < COMPACT_MIN_HEIGHT:
        raise SystemExit(f"outline: partition height {partition_height:.2f} below the arrangement's {COMPACT_MIN_HEIGHT:.2f}")
    die_area = die_width * die_height
    partition = partition_width * partition_height

    print("| level | routed content um2 | area at 72% um2 | area given um2 | utilization |")
    print("|---|---|---|---|---|")
    print(f"| rgn_path | {content['rgn_path']:.0f} | {partition_area:.0f} | {partition:.0f} | "
          f"{content['rgn_path'] / partition * 100:.1f}% |")
    top_given = die_area - 4 * partition
    print(f"| rgn_top (own) | {content['rgn_top']:.0f} | {top_area:.0f} | {top_given:.0f} | "
          f"{content['rgn_top'] / top_given * 100:.1f}% |")
    print(f"needed at 72%: {total:.0f} um2; partition width set by the macro rows: "
          f"{'yes' if partition_width <= COMPACT_MIN_WIDTH + SITE_WIDTH else 'no'} ({COMPACT_MIN_WIDTH:.2f} um)")
    print(f"die {die_width:.2f} x {die_height:.2f} um = {die_area:.0f} um2 (goal {COMPACT['die_um2']:.0f}), "
          f"aspect {die_width / die_height:.4f}")
    print(f"partition {partition_width:.2f} x {partition_height:.2f} um = {partition:.0f} um2 "
          f"(goal {COMPACT['partition_um2']:.0f}), band {band:.2f} um, spine {spine:.2f} um")
    print(f"spine {west + partition_width:.2f} to {west + partition_width + spine:.2f} um, "
          f"band {south + partition_height:.2f} to {south + partition_height + band:.2f} um")
    status = 0
    if die_area > COMPACT["die_um2"] or partition > COMPACT["partition_um2"]:
        print("FAIL outline over its goal")
        status = 1
    if not 1.39 <= die_width / die_height <= 1.41:
        print("FAIL aspect outside 1.39 to 1.41")
        status = 1

    text = (f"# generated by scripts/outline.py --compact from release 1.3's routed rgn_path "
            f"{content['rgn_path']:.0f} um2 and rgn_top {content['rgn_top']:.0f} um2 at "
            f"{COMPACT['utilization']:.0%} utilization\n"
            f"set partition_width {partition_width:.2f}\nset partition_height {partition_height:.2f}\n"
            f"set band_height {band:.2f}\nset spine_width {spine:.2f}\n"
            f"set die_width {die_width:.2f}\nset die_height {die_height:.2f}\n"
            f"set die_edge_x {EDGE[0]:.2f}\nset die_edge_y {EDGE[1]:.2f}\n"
            f"set partition_x {west:.2f}\nset partition_y {south:.2f}\n")
    outline = Path(destination)
    if not outline.is_file() or outline.read_text() != text:
        outline.write_text(text)
    return status


if __name__ == "__main__":
    if sys.argv[1] == "--compact":
        sys.exit(compact(sys.argv[2], sys.argv[3:]))
    sys.exit(main(sys.argv[1], sys.argv[2:]))
