#!/usr/bin/env python3
import argparse
import re
import sys


def stripes(def_text, layer):
    start = def_text.find("SPECIALNETS")
    end = def_text.find("END SPECIALNETS")
    if start < 0 or end < 0:
        sys.exit("strap sources: the DEF has no SPECIALNETS section")
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    if not die or not units:
        sys.exit("strap sources: the DEF has no DIEAREA or UNITS line")
    scale = float(units.group(1))
    west, east = int(die.group(1)) / scale, int(die.group(3)) / scale
    found = {}
    for block in re.split(r"\n\s*- ", def_text[start:end])[1:]:
        net = block.split()[0]
        pattern = rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
        for width, x1, y1, x2, y2 in re.findall(pattern, block):
            if x2 == "*" or y2 != "*" and y2 != y1:
                continue
            found.setdefault(net, []).append((int(width) / scale, int(x1) / scale, int(x2) / scale, int(y1) / scale))
    return found, west, east


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--suffix", default="ends")
    args = parser.parse_args()

    found, west, east = stripes(open(args.def_file).read(), args.layer)
    lines = []
    for net in args.nets.split(","):
        points = []
        for width, x1, x2, y in found.get(net, []):
            # a point half a strap width inside the edge, on the strap
            if x1 - west < width:
                points.append((x1 + width / 2, y))
            if east - x2 < width:
                points.append((x2 - width / 2, y))
        if not points:
            sys.exit(f"strap sources: no {args.layer} strap of {net} reaches the west or east edge")
        lines.append(f"sources.{net} = [" + ", ".join(f'["{args.layer}", {x:.2f}, {y:.2f}]' for x, y in points) + "]")
        print(f"{net}: {len(points)} feed points at the strap ends")

    config = open(args.config).read()
    if "\n[power]\n" not in config or "sources." in config:
        sys.exit("strap sources: the configuration needs a [power] table without sources")
    config = config.replace("\n[power]\n", "\n[power]\n" + "\n".join(lines) + "\n", 1)
    config, renamed = re.subn(r'^name = "([^"]+)"', rf'name = "\1-{args.suffix}"', config, count=1, flags=re.M)
    if not renamed:
        sys.exit("strap sources: the configuration has no name line")
    open(args.out, "w").write(config)


if __name__ == "__main__":
    main()
