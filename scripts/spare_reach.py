#!/usr/bin/env python3
"""Manhattan distance from a module's standard cells to the nearest spare groups of a routed DEF."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|sdfbb|dlh|dll|s?lgcp|sighold)")
FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")


def read_lef(paths):
    """Size, class and pin directions of each cell."""
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            sys.exit(f"spare_reach: no file {path}")
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "CLASS" and not pin:
                    cells[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def read_def(path):
    """Placed components by name, and the pins of each signal net."""
    if not Path(path).is_file():
        sys.exit(f"spare_reach: no file {path}")
    components, nets = {}, {}
    units = None
    section = None
    text = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif re.match(r"(COMPONENTS|NETS) \d+ ;", line):
                section = line.split()[0]
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section:
                text += line
                if line.rstrip().endswith(";"):
                    words = text.split()
                    if section == "COMPONENTS":
                        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                        if not place:
                            sys.exit(f"spare_reach: unplaced component {words[1]}")
                        components[words[1]] = (words[2], int(place[1]), int(place[2]), place[3])
                    else:
                        head = text.split(" + ")[0]
                        nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", head)
                    text = ""
    if not units or not components or not nets:
        sys.exit(f"spare_reach: no units, components or nets in {path}")
    for net, pins in nets.items():
        for cell, _ in pins:
            if cell != "PIN" and cell not in components:
                sys.exit(f"spare_reach: net {net} names {cell}, which is no component of {path}")
    return units, components, nets


def module_cells(module, components, nets, lef, macro_prefixes):
    """The cells named by the module, and the combinational cells of the cones that end at
    their data inputs or at the data inputs of its macros, where every load of such a cell
    lies within the module. A cone stops at registers, macros, cells named by another
    instance, and the buffers of ports."""
    drivers, loads = {}, defaultdict(list)
    port_nets = set()
    for net, pins in nets.items():
        for cell, pin in pins:
            if cell == "PIN":
                port_nets.add(net)
                continue
            direction = lef[components[cell][0]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = cell
            loads[net].append((cell, pin))
    net_of = {}
    for net, pins in nets.items():
        for cell, pin in pins:
            net_of[(cell, pin)] = net

    registers = {name for name in components if name.startswith(module + "\\/")}
    macros = {name for name in components if any(name.startswith(prefix) for prefix in macro_prefixes)
              and lef[components[name][0]]["class"] == "BLOCK"}
    ends = [(name, "D") for name in registers] + [(name, "GATE") for name in registers]
    ends += [(name, pin) for name in macros for pin in lef[components[name][0]]["pins"]
             if re.match(r"A_(ADDR|DIN|BM|MEN|WEN|REN)\b", pin)]

    cone = set()
    queue = [net_of[end] for end in ends if end in net_of]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        cell = drivers[net]
        master = components[cell][0]
        if cell in registers or cell in macros or "\\/" in cell or SEQUENTIAL.match(master) \
                or lef[master]["class"] == "BLOCK":
            continue
        inputs = [net_of[(cell, pin)] for pin, direction in lef[master]["pins"].items()
                  if direction == "INPUT" and (cell, pin) in net_of]
        if any(net in port_nets for net in inputs):
            continue
        cone.add(cell)
        queue.extend(inputs)

    owned = registers | macros | cone
    changed = True
    while changed:
        changed = False
        for cell in sorted(cone & owned):
            outputs = [net_of[(cell, pin)] for pin, direction in lef[components[cell][0]]["pins"].items()
                       if direction == "OUTPUT" and (cell, pin) in net_of]
            if any(load not in owned for net in outputs for load, _ in loads[net]):
                owned.discard(cell)
                changed = True
    shared = cone - owned
    logic = sorted((registers | cone) & owned)
    return logic, sorted(shared), sorted(macros)


def centre(name, components, lef, units):
    master, x, y, orient = components[name]
    width, height = lef[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--module", default="u_antenna", help="instance name of the module")
    parser.add_argument("--macros", nargs="*", default=["u_ant_bank"], help="name prefixes of the module's macros")
    parser.add_argument("--spares", default="spare_", help="name prefix of the spare groups")
    parser.add_argument("--driver", default="sg13g2_buf_4", help="the group's cell that would drive a fix")
    parser.add_argument("--nearest", type=int, default=4, help="groups listed")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    units, components, nets = read_def(args.def_file)
    missing = sorted({master for master, *_ in components.values() if master not in lef})
    if missing:
        sys.exit(f"spare_reach: no LEF for {' '.join(missing)}")
    logic, shared, macros = module_cells(args.module, components, nets, lef, args.macros)
    logic = [name for name in logic if not FILL.match(components[name][0])]
    if not any(name.startswith(args.module + "\\/") for name in logic):
        sys.exit(f"spare_reach: no cells named by {args.module} in {args.def_file}")

    # each group by its driver
    groups = defaultdict(list)
    for name in components:
        match = re.match(rf"({re.escape(args.spares)}\d+)_", name)
        if match:
            groups[match[1]].append(name)
    if not groups:
        sys.exit(f"spare_reach: no spare groups named {args.spares}* in {args.def_file}")
    points = {}
    for group, names in sorted(groups.items()):
        drivers = [name for name in names if components[name][0] == args.driver]
        if not drivers:
            sys.exit(f"spare_reach: group {group} has no {args.driver}")
        points[group] = centre(drivers[0], components, lef, units)

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    centres = {name: centre(name, components, lef, units) for name in logic}
    named = [name for name in logic if name.startswith(args.module + "\\/")]
    print(f"{args.module}: {len(logic)} cells, {len(named)} named by the module and {len(logic) - len(named)} "
          f"in its cones; {len(shared)} cone cells shared with other logic left out")
    boxes = []
    for name in macros:
        lower_x, lower_y = components[name][1] / units, components[name][2] / units
        width, height = lef[components[name][0]]["size"]
        boxes.append((lower_x, lower_y, lower_x + width, lower_y + height))
        print(f"  macro {name.replace(chr(92), '')} {lower_x:.1f} {lower_y:.1f} to {lower_x + width:.1f} "
              f"{lower_y + height:.1f} um")

    # the channel between the macros: their span in x, between the rows of macros in y
    middle_y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes) if boxes else 0
    below = [box[3] for box in boxes if (box[1] + box[3]) / 2 < middle_y]
    above = [box[1] for box in boxes if (box[1] + box[3]) / 2 >= middle_y]
    sets = [("every cell", logic), ("named by the module", named)]
    if below and above:
        channel = (min(box[0] for box in boxes), max(below), max(box[2] for box in boxes), min(above))
        print(f"  channel between the macros {channel[0]:.1f} {channel[1]:.1f} to {channel[2]:.1f} {channel[3]:.1f} um")
        sets.append(("in the channel", [name for name in logic if channel[0] <= centres[name][0] <= channel[2]
                                        and channel[1] <= centres[name][1] <= channel[3]]))

    print(f"distances to the groups' {args.driver} (Manhattan, um):")
    lengths = []
    for label, names in sets:
        if not names:
            print(f"  {label}: no cell")
            continue
        middle = (sum(centres[name][0] for name in names) / len(names), sum(centres[name][1] for name in names) / len(names))
        ranked = sorted(points, key=lambda group: distance(middle, points[group]))
        near = ", ".join(f"{group} {distance(middle, points[group]):.1f}" for group in ranked[:args.nearest])
        own = {name: min((distance(centres[name], points[group]), group) for group in points) for name in names}
        worst = max(own, key=own.get)
        print(f"  {label}: {len(names)} cells, centroid {middle[0]:.1f} {middle[1]:.1f}; nearest {near}")
        print(f"    farthest from its nearest driver: {worst.replace(chr(92), '')} ({components[worst][0]}) at "
              f"{centres[worst][0]:.1f} {centres[worst][1]:.1f}, {own[worst][0]:.1f} to {own[worst][1]}")
        lengths.append((distance(middle, points[ranked[0]]), own[worst][0]))
    print("lengths: " + " ".join(f"{length:.1f}" for length in sorted({round(value, 1) for pair in lengths for value in pair})))


if __name__ == "__main__":
    main()
