#!/usr/bin/env python3
"""Feed points of the partition's supplies: the vias from the top's TopMetal2 onto its TopMetal1 pins."""

import argparse
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")


def statements(text, section):
    """The statements of one DEF section, split at their semicolons."""
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        raise SystemExit(f"no {section} section")
    return [part.strip() for part in match[1].split(";") if part.strip()]


def die(text):
    match = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    return tuple(int(value) for value in match.groups())


def units(text):
    return int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])


def top_vias(text):
    """Names of the vias that join TopMetal1 to TopMetal2."""
    names = set()
    for statement in statements(text, "VIAS"):
        if re.search(r"\+ LAYERS TopMetal1 \w+ TopMetal2\b", statement) or re.search(
                r"\+ RECT TopMetal1.*\+ RECT TopMetal2", statement, re.S):
            names.add(statement.split()[1])
    return names


def special_wiring(text):
    """{net: [(layer, width, points, via)]} of the special nets' routed shapes."""
    wiring = {}
    for statement in statements(text, "SPECIALNETS"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words[0] != "-" or words[1] not in NETS:
            continue
        shapes = wiring.setdefault(words[1], [])
        index = 0
        while index < len(words):
            if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER"):
                index += 1
                continue
            layer, width = words[index + 1], int(words[index + 2])
            index += 3
            if words[index:index + 2] == ["+", "SHAPE"]:
                index += 3
            points, via, last = [], None, (0, 0)
            while index < len(words) and words[index] not in ("NEW", "+", "-"):
                if words[index] == "(":
                    x = last[0] if words[index + 1] == "*" else int(words[index + 1])
                    y = last[1] if words[index + 2] == "*" else int(words[index + 2])
                    last = (x, y)
                    points.append(last)
                    index = words.index(")", index) + 1
                else:
                    via = words[index]
                    index += 1
            shapes.append((layer, width, points, via))
    return wiring


def placements(text, master):
    """{instance: (x, y, orientation)} of every instance of the partition in the top."""
    found = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        if words[2] == master:
            match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            found[words[1]] = (int(match[1]), int(match[2]), match[3])
    if not found:
        raise SystemExit(f"the top's DEF places no {master}")
    return found


def to_partition(point, origin, orientation, width, height):
    x, y = point[0] - origin[0], point[1] - origin[1]
    flips = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}
    if orientation not in flips:
        raise SystemExit(f"the partition stands at {orientation}, which this script does not turn")
    flip_x, flip_y = flips[orientation]
    return (width - x if flip_x else x, height - y if flip_y else y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def")
    parser.add_argument("partition_def")
    parser.add_argument("--master", default="rgn_path")
    arguments = parser.parse_args()

    top = Path(arguments.top_def).read_text()
    partition = Path(arguments.partition_def).read_text()
    scale = units(partition)
    if units(top) != scale:
        raise SystemExit("the two DEFs have different units")
    left, bottom, right, high = die(partition)
    width, height = right - left, high - bottom
    vias = top_vias(top)
    wiring = special_wiring(top)

    # partition straps on TopMetal1, as boxes
    straps = {net: [] for net in NETS}
    for net, shapes in special_wiring(partition).items():
        for layer, strap_width, points, via in shapes:
            if layer == "TopMetal1" and via is None and len(points) == 2 and strap_width > 0:
                (x0, y0), (x1, y1) = points
                half = strap_width // 2
                straps[net].append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))

    # each net takes the copy with the fewest feed points, where its drop is likely the largest
    status = 0
    for net in NETS:
        copies = {}
        for instance, (*origin, orientation) in placements(top, arguments.master).items():
            feeds = copies[instance] = set()
            for _, _, points, via in wiring.get(net, []):
                if via not in vias:
                    continue
                for point in points:
                    local = to_partition(point, origin, orientation, width, height)
                    if not (0 <= local[0] <= width and 0 <= local[1] <= height):
                        continue
                    if any(x0 <= local[0] <= x1 and y0 <= local[1] <= y1 for x0, y0, x1, y1 in straps[net]):
                        feeds.add(local)
        instance = min(copies, key=lambda name: (len(copies[name]), name))
        feeds = copies[instance]
        counts = ", ".join(f"{name} {len(points)}" for name, points in sorted(copies.items()))
        if not feeds:
            print(f"# no TopMetal2 via of {net} lands on a strap of {instance}", file=sys.stderr)
            status = 1
            continue
        rows = {}
        for x, y in sorted(feeds, key=lambda point: (point[1], point[0])):
            rows.setdefault(y, []).append(f'["TopMetal1", {x / scale:g}, {y / scale:g}]')
        lines = [f"sources.{net} = ["] + [f"  {', '.join(row)}," for row in rows.values()] + ["]"]
        print("\n".join(lines))
        print(f"# {net}: {instance}, {len(feeds)} feed points on {len(rows)} TopMetal2 straps (copies: {counts})", file=sys.stderr)
    return status


if __name__ == "__main__":
    sys.exit(main())
