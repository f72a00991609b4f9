#!/usr/bin/env python3
"""Writes the order of a level's pins along each edge of its die, from its DEF, with the delay that each port is timed to."""

import argparse
import re
import sys
from pathlib import Path


def budgets(sdc_path):
    """Input and output delays by port and clock, from constraints written one port a line."""
    found = {}
    for line in Path(sdc_path).read_text().splitlines():
        if not re.match(r"set_(input|output)_delay ", line):
            continue
        value = re.match(r"set_(input|output)_delay (-?[\d.]+) ", line)
        clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line)
        port = re.search(r"\[get_ports \{([^}]+)\}\]$", line)
        if not (value and clock and port):
            sys.exit(f"pin_order: unread delay in {sdc_path}: {line}")
        flags = set(re.findall(r" (-rise|-fall|-clock_fall|-min|-max)\b", line))
        if flags & {"-rise", "-fall"}:
            sys.exit(f"pin_order: delay by edge in {sdc_path}, which the pin order does not list: {line}")
        name = port[1].replace("\\", "")
        key = (name, clock[1] + (" falling" if "-clock_fall" in flags else ""))
        bounds = [bound for bound in ("max", "min") if f"-{bound}" in flags] or ["max", "min"]
        for bound in bounds:
            found.setdefault(key, {})[bound] = float(value[2])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("out_path")
    parser.add_argument("--budgets", help="constraints written one port a line (write_sdc)")
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    x0, y0, x1, y1 = (int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"pin_order: no PINS section in {args.def_path}")

    rows = []
    for entry in section[1].split(";\n"):
        name = re.search(r"^\s*- (\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"LAYER (\S+)", entry)
        direction = re.search(r"DIRECTION (\S+)", entry)
        if not (name and place and layer):
            continue
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        x, y = int(place[1]) / units, int(place[2]) / units
        edges = {"west": abs(x - x0), "east": abs(x1 - x), "south": abs(y - y0), "north": abs(y1 - y)}
        edge = min(edges, key=edges.get)
        along = y if edge in ("west", "east") else x
        rows.append((edge, along, name[1].replace("\\", ""), layer[1], x, y, direction[1].lower() if direction else ""))
    if not rows:
        sys.exit(f"pin_order: no signal pin in {args.def_path}")

    delays = budgets(args.budgets) if args.budgets else {}
    pins = {row[2] for row in rows}
    strays = sorted({name for name, _ in delays} - pins)
    if strays:
        sys.exit(f"pin_order: delays on {len(strays)} ports that the DEF does not place, such as {strays[:5]}")
    clocks = {}
    for (name, clock), bounds in sorted(delays.items()):
        clocks.setdefault(name, []).append((clock, bounds))

    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    unbudgeted = []
    with open(args.out_path, "w") as handle:
        handle.write("edge,position_um,pin,layer,x_um,y_um,direction,clock,delay_max_ns,delay_min_ns\n")
        for edge, along, name, layer, x, y, direction in rows:
            place = f"{edge},{along:.3f},{name},{layer},{x:.3f},{y:.3f},{direction}"
            if name not in clocks:
                unbudgeted.append(name)
                handle.write(f"{place},,,\n")
            for clock, bounds in clocks.get(name, []):
                high, low = (f"{bounds[bound]:.3f}" if bound in bounds else "" for bound in ("max", "min"))
                handle.write(f"{place},{clock},{high},{low}\n")
    print(f"pin_order: {len(rows)} pins of {args.def_path} in {args.out_path}")
    if args.budgets:
        print(f"pin_order: {len(rows) - len(unbudgeted)} pins with delays from {args.budgets}, "
              f"none on {' '.join(unbudgeted) or 'no pin'}")


if __name__ == "__main__":
    main()
