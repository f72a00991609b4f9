#!/usr/bin/env python3
import argparse
import csv
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# device layers by kit name, with fill on the base layers and the marks that LVS and DRC
# read as devices (diodes, MIM, the SRAM array), since a metal-only change must leave
# every device where it is
FRONT_END = {
    "NWell.drawing", "PWell.drawing", "PWell.block", "nBuLay.drawing", "nBuLay.block",
    "Activ.drawing", "Activ.filler", "GatPoly.drawing", "GatPoly.filler", "PolyRes.drawing",
    "pSD.drawing", "nSD.drawing", "nSD.block", "SalBlock.drawing", "ThickGateOx.drawing",
    "Cont.drawing", "MIM.drawing", "Vmim.drawing", "Recog.diode", "SRAM.drawing",
}
METAL = {f"{metal}.{purpose}" for metal in METALS for purpose in ("drawing", "filler", "slit")} | {
    f"{via}.drawing" for via in VIAS}
OTHER = {f"{metal}.{purpose}" for metal in METALS for purpose in ("pin", "label", "text", "res", "nofill")} | {
    "Activ.nofill", "GatPoly.nofill", "TEXT.drawing", "DigiBnd.drawing", "DigiBnd.drawing0",
    "prBoundary.drawing", "prBoundary.boundary"}
GROUPS = [("front end", FRONT_END), ("metal and vias", METAL), ("other", OTHER)]


def fail(message):
    print(f"compare_gds: {message}", file=sys.stderr)
    sys.exit(2)


def kit_layers(path):
    if not Path(path).is_file():
        fail(f"no layer properties {path}")
    try:
        nodes = list(ElementTree.parse(path).getroot().iter())
    except ElementTree.ParseError as error:
        fail(f"cannot read {path}: {error}")
    names = {}
    for node in nodes:
        if node.tag not in ("properties", "group-members"):
            continue
        name = node.findtext("name")
        found = re.match(r"(\d+)/(\d+)", node.findtext("source") or "")
        if not name or not found:
            continue
        number = (int(found[1]), int(found[2]))
        if names.get(number, name) != name:
            fail(f"{path} names {number[0]}/{number[1]} both {names[number]} and {name}")
        names[number] = name
    if not names:
        fail(f"no layer names in {path}")
    return names


def load(path, top_name):
    if not Path(path).is_file():
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    if top.bbox().empty():
        fail(f"cell {top_name} in {path} holds no shapes")
    return layout, top


def text_marks(layout, top, number, store):
    texts = db.Texts(top.begin_shapes_rec(layout.layer(*number)), store)
    return texts.polygons(1, "string")


def compare_layer(base, eco, number, store, boxes):
    (base_layout, base_top), (eco_layout, eco_top) = base, eco
    base_region = db.Region(base_top.begin_shapes_rec(base_layout.layer(*number)), store)
    eco_region = db.Region(eco_top.begin_shapes_rec(eco_layout.layer(*number)), store)
    difference = (base_region ^ eco_region).merged()

    # texts as 2 x 2 dbu boxes that carry their string, so that a renamed label counts too
    same = db.PropertyConstraint.SamePropertiesConstraint
    base_marks = text_marks(base_layout, base_top, number, store)
    eco_marks = text_marks(eco_layout, eco_top, number, store)
    text_difference = base_marks.not_(eco_marks, same) + eco_marks.not_(base_marks, same)

    # boxes in microns, lowest first, only where they are to be printed
    found = []
    if boxes:
        shapes = [polygon.bbox() for polygon in difference.each()] + [mark.bbox() for mark in text_difference.each()]
        found = sorted(shapes, key=lambda box: (box.bottom, box.left))[:boxes]
    return {"area": difference.area(), "shapes": difference.count(), "texts": text_difference.count(),
            "boxes": found}


def totals(group, rows):
    return {"group": group, "layer": "total", "gds": "", "area": sum(row["area"] for row in rows),
            "shapes": sum(row["shapes"] for row in rows), "texts": sum(row["texts"] for row in rows)}


def table_line(row):
    return f"  {row['layer']:<22} {row['gds']:<8} {row['area']:>14.3f} {row['shapes']:>9} {row['texts']:>7}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="layout of the earlier release")
    parser.add_argument("--eco", required=True, help="layout to compare with it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--metal-only", action="store_true", help="fail on any front-end difference")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--boxes", type=int, default=3, help="boxes printed for each failing layer")
    parser.add_argument("--report")
    parser.add_argument("--csv")
    args = parser.parse_args()

    # a failed run leaves no report behind
    for path in (args.report, args.csv):
        if path:
            Path(path).unlink(missing_ok=True)

    start = time.monotonic()
    names = kit_layers(args.layers)
    base = load(args.base, args.top)
    eco = load(args.eco, args.top)
    if base[0].dbu != eco[0].dbu:
        fail(f"database units differ: {base[0].dbu} in {args.base}, {eco[0].dbu} in {args.eco}")
    dbu = base[0].dbu

    # every layer in either file must have a kit name and a group
    numbers = sorted({(info.layer, info.datatype) for layout, _ in (base, eco) for info in layout.layer_infos()})
    unnamed = [f"{layer}/{datatype}" for layer, datatype in numbers if (layer, datatype) not in names]
    if unnamed:
        fail(f"layers without a name in {args.layers}: {' '.join(unnamed)}")
    group_of = {}
    for number in numbers:
        group_of[number] = [group for group, members in GROUPS if names[number] in members]
    unplaced = [f"{names[number]} ({number[0]}/{number[1]})" for number in numbers if len(group_of[number]) != 1]
    if unplaced:
        fail(f"layers not classified: {', '.join(unplaced)}")

    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for number in numbers:
        group = group_of[number][0]
        boxes = args.boxes if args.metal_only and group == "front end" else 0
        result = compare_layer(base, eco, number, store, boxes)
        rows.append({"group": group, "layer": names[number], "gds": f"{number[0]}/{number[1]}",
                     "area": result["area"] * dbu * dbu, "shapes": result["shapes"], "texts": result["texts"],
                     "boxes": result["boxes"]})
    seconds = time.monotonic() - start
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024

    # table by group, with totals
    lines = [f"layer comparison of {args.top}", f"base: {args.base}", f"eco: {args.eco}",
             f"xor of the flattened layers in deep mode on {args.threads} threads: {seconds:.1f} s, "
             f"peak memory {memory:.0f} MB", ""]
    table = []
    for group, _ in GROUPS:
        members = [row for row in rows if row["group"] == group]
        total = totals(group, members)
        lines += [group, f"  {'layer':<22} {'gds':<8} {'area (um2)':>14} {'shapes':>9} {'texts':>7}"]
        lines += [table_line(row) for row in members + [total]] + [""]
        table += members + [total]
    total = totals("all layers", rows)
    lines += ["all layers", table_line(total), ""]
    table.append(total)

    front_end = [row for row in rows if row["group"] == "front end" and (row["shapes"] or row["texts"])]
    changed = ", ".join(f"{row['layer']} ({row['gds']})" for row in front_end)
    if not args.metal_only:
        lines.append(f"front-end differences on {changed}" if front_end else "no front-end difference")
    elif front_end:
        lines.append(f"metal-only FAIL: front-end differences on {changed}")
        for row in front_end:
            for box in row["boxes"]:
                box = box.to_dtype(dbu)
                lines.append(f"  {row['layer']} ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f})")
    else:
        lines.append("metal-only PASS: no front-end difference")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["group", "layer", "gds", "area_um2", "shapes", "texts"])
            for row in table:
                writer.writerow([row["group"], row["layer"], row["gds"], f"{row['area']:.3f}", row["shapes"],
                                 row["texts"]])
    if args.metal_only and front_end:
        sys.exit(1)


if __name__ == "__main__":
    main()
