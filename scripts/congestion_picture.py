#!/usr/bin/env python3
"""Draws the global router's congestion report over the die, its blocks and its blockages."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay
import numpy as np

ENTRY = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\s*\n"
    r"\s*srcs:[^\n]*\n"
    r"\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n"
    r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+\s*\n?"
)

# fill colours: die, partitions, macros, blockages, then overflow of 1, 2 and 3 or more tracks
STYLE = {
    "die": (1, 0xf4f4f4, 0x808080),
    "partition": (2, 0xc8d4e0, 0x50607a),
    "macro": (3, 0xa8b8a0, 0x506848),
    "blockage": (4, 0x9a9a9a, 0x404040),
    "overflow1": (11, 0xf0c000, 0xf0c000),
    "overflow2": (12, 0xf07000, 0xf07000),
    "overflow3": (13, 0xd00000, 0xd00000),
    "mark": (14, 0xd00000, 0xd00000),
    "text": (15, 0x000000, 0x000000),
}
LABELS = {
    "die": "die",
    "partition": "partitions",
    "macro": "macros",
    "blockage": "placement blockages, full or partial",
    "overflow1": "one track over",
    "overflow2": "two tracks over",
    "overflow3": "three or more over",
}


def read_report(path, finished):
    if not Path(path).exists() and finished and Path(finished).exists():
        return []
    if not Path(path).exists():
        sys.exit(f"FAIL {path}: no report" + (f", and no stage summary {finished}" if finished else ""))
    text = Path(path).read_text()
    entries = []
    position = 0
    for match in ENTRY.finditer(text):
        if text[position:match.start()].strip():
            sys.exit(f"FAIL {path}: unread text before offset {match.start()}")
        entries.append((match.group(1), int(match.group(4)), [float(value) for value in match.group(5, 6, 7, 8)]))
        position = match.end()
    if text[position:].strip():
        sys.exit(f"FAIL {path}: unread text at offset {position}")
    return entries


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    blocks = []
    for name, master, x, y, orientation in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orientation in ("W", "E", "FW", "FE"):
                width, height = height, width
            left, bottom = int(x) / units, int(y) / units
            blocks.append((master, [left, bottom, left + width, bottom + height]))
    blockages = []
    section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
    if section:
        for placement in re.findall(r"- PLACEMENT[^;]*;", section.group(0), re.S):
            for box in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", placement):
                blockages.append([int(value) / units for value in box])
    return die, blocks, blockages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block or macro that the DEF places")
    parser.add_argument("--partition", action="append", default=[], help="master drawn as a partition")
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--area", type=float, nargs=4, help="window to draw, in um: left bottom right top")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--finished", help="the stage's summary; where it exists and the report does not, the stage "
                        "wrote no report, since no gcell edge was over capacity")
    parser.add_argument("--title", help="title of a legend drawn right of the die")
    parser.add_argument("--mark", type=float, default=0.0, help="ring drawn this far around each edge over capacity, in um")
    arguments = parser.parse_args()

    entries = read_report(arguments.report, arguments.finished)
    die, blocks, blockages = read_def(arguments.layout, read_sizes(arguments.lef))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layers = {name: layout.layer(number, 0) for name, (number, _, _) in STYLE.items()}

    def add(name, box):
        top.shapes(layers[name]).insert(db.DBox(*box))

    add("die", die)
    for master, box in blocks:
        add("partition" if master in arguments.partition else "macro", box)
    for box in blockages:
        add("blockage", box)
    for _, overflow, box in entries:
        add(f"overflow{min(overflow, 3)}", box)
        if arguments.mark:
            top.shapes(layers["mark"]).insert(db.DBox(*box).enlarged(arguments.mark, arguments.mark))

    total = sum(overflow for _, overflow, _ in entries)
    summary = f"{len(entries)} gcell edges, {total} tracks of overflow"
    window = db.DBox(*arguments.area) if arguments.area else db.DBox(*die).enlarged(20, 20)

    # legend column right of the die, its text drawn as shapes so that it scales with the picture
    if arguments.title:
        column = 0.5 * window.width()
        size = window.width() * 1.5 / arguments.width * 30
        generator = db.TextGenerator.default_generator()
        left = window.right + size
        line = window.top - 2 * size

        def text(value, x, y, height):
            region = generator.text(value, layout.dbu, height).moved(round(x / layout.dbu), round(y / layout.dbu))
            top.shapes(layers["text"]).insert(region)

        text(arguments.title, left, line, 1.4 * size)
        line -= 2.5 * size
        for name, label in LABELS.items():
            if top.shapes(layers[name]).is_empty() and not name.startswith("overflow"):
                continue
            top.shapes(layers[name]).insert(db.DBox(left, line, left + 2 * size, line + size))
            text(label, left + 3 * size, line, size)
            line -= 2 * size
        if entries:
            text(f"{len(entries)} gcell edges over capacity by {total} tracks", left, line, size)
        else:
            text("no gcell edge over capacity", left, line, size)
        if arguments.mark and entries:
            line -= 2 * size
            text(f"each ringed at {arguments.mark:g} um", left, line, size)
        window = db.DBox(window.left, window.bottom, window.right + column, window.top)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    for name, (number, fill, frame) in STYLE.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if name == "mark" else 0
        properties.width = 3 if name == "mark" else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(window)
    height = round(arguments.width * window.height() / window.width())
    if arguments.out.endswith(".ppm"):
        # the pixels come as width, height and then blue, green, red and alpha bytes
        data = np.frombuffer(view.get_pixels_with_options(arguments.width, height).to_bytes(), np.uint8, offset=8)
        pixels = data.reshape(height, arguments.width, 4)[..., 2::-1]
        Path(arguments.out).write_bytes(f"P6 {arguments.width} {height} 255\n".encode() + pixels.tobytes())
    else:
        view.save_image(arguments.out, arguments.width, height)
    print(f"{arguments.out}: {summary}")


if __name__ == "__main__":
    main()
