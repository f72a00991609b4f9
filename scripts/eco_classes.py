#!/usr/bin/env python3
"""Sorts what an ECO changed between two routed DEFs of one level into classes of cells and nets."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FILL = re.compile(r"sg13g2_fill_\d+$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")


def statements(path, name):
    """Each statement of a DEF section, joined up to its semicolon, by its first name."""
    found = {}
    with open(path) as handle:
        for line in handle:
            if re.match(rf"{name} \d+ ;", line):
                break
        else:
            sys.exit(f"eco_classes: no {name} section in {path}")
        text = []
        for line in handle:
            if line.startswith(f"END {name}"):
                break
            stripped = line.strip()
            if stripped.startswith("- ") and text:
                found[text[0].split()[1]] = " ".join(text)
                text = []
            if stripped:
                text.append(stripped)
        else:
            sys.exit(f"eco_classes: {name} section of {path} not closed")
        if text:
            found[text[0].split()[1]] = " ".join(text)
    return found


def components(path):
    cells = {}
    for name, text in statements(path, "COMPONENTS").items():
        match = re.match(r"- \S+ (\S+).*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            sys.exit(f"eco_classes: unplaced or unread component {name} in {path}")
        cells[name] = (match[1], int(match[2]), int(match[3]), match[4])
    return cells


def nets(path, name):
    """Pins, use and routing of each net; the routing as a sorted list of its elements, so
    that a net written in another order is not taken as routed again."""
    found = {}
    for net, text in statements(path, name).items():
        head, _, rest = text.rstrip(" ;").partition(" + ")
        pins = frozenset(re.findall(r"\( (\S+ \S+) \)", head))
        use = re.search(r"\+ USE (\w+)", text)
        routed = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*)$", text)
        wiring = tuple(sorted(part.strip() for part in re.split(r"\bNEW\b", routed[1]))) if routed else ()
        found[net] = (pins, use[1] if use else "SIGNAL", wiring)
    return found


def connected(net_table):
    """Cells with at least one pin on a signal net."""
    cells = set()
    for pins, _, _ in net_table.values():
        for pin in pins:
            cell = pin.split()[0]
            if cell not in ("PIN", "*"):
                cells.add(cell)
    return cells


def cell_class(name, master, joined):
    group = "spare group" if name.startswith("spare_") else "ECO logic"
    kind = "tie cell" if TIE.match(master) else "gate"
    state = "connected" if joined else "unconnected"
    return f"{group}, {kind}, {state}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="DEF of the release the ECO starts from")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--list", action="store_true", help="name the cells and nets of the small classes")
    args = parser.parse_args()
    for path in (args.base, args.eco):
        if not Path(path).is_file():
            sys.exit(f"eco_classes: no file {path}")

    base, eco = components(args.base), components(args.eco)
    base_nets, eco_nets = nets(args.base, "NETS"), nets(args.eco, "NETS")
    base_joined, eco_joined = connected(base_nets), connected(eco_nets)
    rows = []

    # cells
    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    common = [name for name in base if name in eco]
    classes = {}
    for name in added:
        if FILL.match(eco[name][0]):
            classes.setdefault("fill", []).append(name)
        else:
            classes.setdefault(cell_class(name, eco[name][0], name in eco_joined), []).append(name)
    for label in sorted(classes):
        rows.append(("cells added", label, classes[label]))
    rows.append(("cells removed", "fill", [name for name in removed if FILL.match(base[name][0])]))
    rows.append(("cells removed", "logic", [name for name in removed if not FILL.match(base[name][0])]))
    kept = [name for name in common if not FILL.match(base[name][0])]
    rows.append(("cells kept", "disconnected, kept in place",
                 [name for name in kept if name in base_joined and name not in eco_joined]))
    rows.append(("cells kept", "connected anew", [name for name in kept if name not in base_joined and name in eco_joined]))
    rows.append(("cells kept", "unconnected in both", [name for name in kept if name not in base_joined and name not in eco_joined]))
    rows.append(("cells kept", "moved", [name for name in kept if base[name][1:] != eco[name][1:]]))
    rows.append(("cells kept", "resized", [name for name in kept if base[name][0] != eco[name][0]]))

    # nets
    new = [net for net in eco_nets if net not in base_nets]
    rows.append(("nets added", "spare tie nets", [net for net in new if net.startswith("spare_")]))
    rows.append(("nets added", "ECO logic nets", [net for net in new if not net.startswith("spare_")]))
    rows.append(("nets removed", "all", [net for net in base_nets if net not in eco_nets]))
    shared = [net for net in base_nets if net in eco_nets]
    repinned = [net for net in shared if base_nets[net][0] != eco_nets[net][0]]
    same_pins = [net for net in shared if base_nets[net][0] == eco_nets[net][0]]
    rows.append(("nets kept", "changed pins, wires changed", [net for net in repinned if base_nets[net][2] != eco_nets[net][2]]))
    rows.append(("nets kept", "changed pins, wires kept", [net for net in repinned if base_nets[net][2] == eco_nets[net][2]]))
    rewired = [net for net in same_pins if base_nets[net][2] != eco_nets[net][2]]
    rows.append(("nets kept", "same pins, wires changed, clock", [net for net in rewired if eco_nets[net][1] == "CLOCK"]))
    rows.append(("nets kept", "same pins, wires changed, signal", [net for net in rewired if eco_nets[net][1] != "CLOCK"]))
    rows.append(("nets kept", "same pins, wires kept", [net for net in same_pins if base_nets[net][2] == eco_nets[net][2]]))
    base_special, eco_special = nets(args.base, "SPECIALNETS"), nets(args.eco, "SPECIALNETS")
    rows.append(("special nets", "wires changed", [net for net in set(base_special) | set(eco_special)
                                                   if base_special.get(net, (0, 0, ()))[2] != eco_special.get(net, (0, 0, ()))[2]]))

    print(f"classes of the ECO of {args.level}: {args.base} to {args.eco}")
    for what, label, names in rows:
        masters = Counter((eco.get(name) or base.get(name) or ("",))[0] for name in names) if what.startswith("cells") else None
        kinds = ", ".join(f"{master} {count}" for master, count in sorted(masters.items())) if masters and len(masters) < 8 else ""
        print(f"  {what:14s} {label:40s} {len(names):7d}  {kinds}")
        if args.list and 0 < len(names) <= 60:
            print("      " + " ".join(sorted(names)))


if __name__ == "__main__":
    main()
