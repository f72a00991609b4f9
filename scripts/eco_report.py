#!/usr/bin/env python3
"""Lists what an ECO changed between two routed DEFs of one level: cells added, removed,
moved and resized, and nets whose pins or wires changed."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

FILL = re.compile(r"sg13g2_fill_\d+$")


def statements(lines, start, end):
    """The statements of a DEF section, each joined into one string up to its semicolon."""
    text = []
    for line in lines:
        if line.startswith(end):
            break
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if stripped.startswith("- ") and text:
            yield " ".join(text)
            text = []
        text.append(stripped)
    if text:
        yield " ".join(text)


def section(path, name):
    found = {}
    with open(path) as handle:
        for line in handle:
            if re.match(rf"{name} \d+ ;", line):
                break
        else:
            sys.exit(f"eco_report: no {name} section in {path}")
        for statement in statements(handle, name, f"END {name}"):
            match = re.match(r"- (\S+) (.*)$", statement)
            if not match:
                sys.exit(f"eco_report: unread {name} statement in {path}: {statement[:80]}")
            found[match[1]] = match[2]
    return found


def components(path):
    cells = {}
    for name, text in section(path, "COMPONENTS").items():
        match = re.match(r"(\S+)(?: .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", text)
        if not match or not match[2]:
            sys.exit(f"eco_report: unplaced or unread component {name} in {path}")
        cells[name] = (match[1], int(match[3]), int(match[4]), match[5])
    return cells


def nets(path, name):
    found = {}
    for net, text in section(path, name).items():
        head, _, wiring = text.partition("+")
        pins = frozenset(re.findall(r"\( (\S+ \S+) \)", head))
        found[net] = (pins, hashlib.sha256(wiring.encode()).hexdigest())
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="DEF of the release the ECO starts from")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--list", type=int, default=0, help="list at most this many names per kind")
    args = parser.parse_args()
    for path in (args.base, args.eco):
        if not Path(path).is_file():
            sys.exit(f"eco_report: no file {path}")

    base, eco = components(args.base), components(args.eco)
    fill = lambda cells, names: [name for name in names if FILL.match(cells[name][0])]
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    common = set(base) & set(eco)
    moved = sorted(name for name in common if base[name][1:] != eco[name][1:] and not FILL.match(base[name][0]))
    resized_all = [name for name in common if base[name][0] != eco[name][0]]
    resized_fill = [name for name in resized_all if FILL.match(base[name][0]) and FILL.match(eco[name][0])]
    resized = sorted(set(resized_all) - set(resized_fill))
    added_fill, removed_fill = fill(eco, added), fill(base, removed)
    added_logic = [name for name in added if name not in added_fill]
    removed_logic = [name for name in removed if name not in removed_fill]

    base_nets, eco_nets = nets(args.base, "NETS"), nets(args.eco, "NETS")
    new_nets = sorted(set(eco_nets) - set(base_nets))
    gone_nets = sorted(set(base_nets) - set(eco_nets))
    shared = set(base_nets) & set(eco_nets)
    repinned = sorted(net for net in shared if base_nets[net][0] != eco_nets[net][0])
    rerouted = sorted(net for net in shared if base_nets[net][1] != eco_nets[net][1])
    base_special, eco_special = nets(args.base, "SPECIALNETS"), nets(args.eco, "SPECIALNETS")
    special_changed = sorted(net for net in set(base_special) | set(eco_special)
                             if base_special.get(net, (None, None))[1] != eco_special.get(net, (None, None))[1])

    masters = {}
    for name in added_logic:
        masters[eco[name][0]] = masters.get(eco[name][0], 0) + 1
    rows = [
        ("cells added", len(added_logic)),
        ("fill cells added", len(added_fill)),
        ("cells removed", len(removed_logic)),
        ("fill cells removed", len(removed_fill)),
        ("cells moved", len(moved)),
        ("cells resized", len(resized)),
        ("fill cells resized", len(resized_fill)),
        ("nets added", len(new_nets)),
        ("nets removed", len(gone_nets)),
        ("nets with changed pins", len(repinned)),
        ("nets routed again", len(rerouted)),
        ("nets routed again, not new and with the same pins", len(set(rerouted) - set(repinned))),
        ("supply nets with changed wires", len(special_changed)),
    ]
    print(f"ECO of {args.level}: {args.base} to {args.eco}")
    for label, count in rows:
        print(f"  {label:52s} {count:7d}")
    print("  cells added by kind: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    limit = args.list
    for label, names in (("added", added_logic), ("removed", removed_logic), ("moved", moved),
                         ("resized", resized), ("nets added", new_nets), ("nets with changed pins", repinned),
                         ("nets routed again", rerouted), ("supply nets changed", special_changed)):
        if names and limit:
            shown = names[:limit]
            more = f" and {len(names) - limit} more" if len(names) > limit else ""
            print(f"  {label}: " + " ".join(shown) + more)


if __name__ == "__main__":
    main()
