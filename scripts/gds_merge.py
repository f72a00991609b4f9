#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the layouts of its cells and macros merged in."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# fill-blocking marks of IHP SG13G2 (layer.nofill), on datatype 23
NOFILL_DATATYPE = 23
NOFILL_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
                 "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def keepouts(def_file):
    """Rectangles in microns that the DEF blocks on every metal layer."""
    text = Path(def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if not section:
        return []
    by_layer = {}
    for line in section[1].strip().splitlines():
        if not line.strip().startswith("- LAYER"):
            continue
        found = re.match(r"\s*- LAYER (\S+) .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if not found:
            sys.exit(f"gds_merge: unread blockage in {def_file}: {line.strip()}")
        box = tuple(int(value) / units for value in found.groups()[1:])
        by_layer.setdefault(found[1], set()).add(box)
    common = set.intersection(*(by_layer.get(layer, set()) for layer in METALS))
    return sorted(common)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of cells and macros")
    parser.add_argument("--map", required=True, help="layer map of the kit's platform")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--nofill-keepout", action="store_true",
                        help="mark the fill-blocking layers over every blockage on all metal layers")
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

    # the chip's fill must stay out of the keep-out on every layer it fills
    if args.nofill_keepout:
        boxes = keepouts(args.def_file)
        if not boxes:
            sys.exit(f"gds_merge: no blockage on all metal layers in {args.def_file}")
        for name, number in NOFILL_LAYERS.items():
            shapes = top.shapes(layout.layer(number, NOFILL_DATATYPE))
            for box in boxes:
                shapes.insert(db.DBox(*box))
        for box in boxes:
            print(f"gds_merge: nofill over ({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f}) "
                  f"on {' '.join(NOFILL_LAYERS)}")

    # no time stamps, so that the same layout streams to the same bytes
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds_merge: {args.out} with {len(placed)} cells and macros drawn")


if __name__ == "__main__":
    main()
