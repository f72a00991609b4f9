#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the layouts of its cells and macros merged in."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of cells and macros")
    parser.add_argument("--map", required=True, help="layer map of the kit's platform")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given whole, so the result does not depend on the DEF's folder
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    config.map_file = args.map
    config.produce_fills = True
    config.dbu = 0.001

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # each cell or macro that the DEF places takes its drawn layout in place of the LEF's
    macros = set()
    for path in args.lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", Path(path).read_text(), re.MULTILINE))
    placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()} & macros
    drawn = set()
    for path in args.gds:
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
        layout.read(path, options)

    missing = sorted(name for name in placed if name not in drawn)
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells, such as {missing[:5]}")

    # no time stamps, so that the same layout streams to the same bytes
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds_merge: {args.out} with {len(placed)} cells and macros drawn")


if __name__ == "__main__":
    main()
