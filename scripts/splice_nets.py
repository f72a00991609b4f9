#!/usr/bin/env python3
"""Replace the routing of named nets in a DEF with their routing from another DEF of the
same design, leaving every other line as it was."""
import argparse
import re
import sys


def read_nets(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit(f"splice: {path} has no NETS section")
    body = text[start:end]
    parts = re.split(r"(?=\n    - )", body)
    nets = {}
    for part in parts[1:]:
        nets[part.split()[1]] = part
    return text, start, end, parts, nets


def connections(entry):
    return entry.split("+ ROUTED")[0].split("+ USE")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF whose nets are kept")
    parser.add_argument("--routed", required=True, help="DEF that holds the new routing")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    text, start, end, parts, base = read_nets(args.base)
    _, _, _, _, routed = read_nets(args.routed)
    if not names:
        sys.exit("splice: no nets named")

    for name in names:
        if name not in base or name not in routed:
            sys.exit(f"splice: net {name} is missing from a layout")
        if connections(base[name]) != connections(routed[name]):
            sys.exit(f"splice: net {name} connects other pins in the routed layout")
        if "+ ROUTED" not in routed[name]:
            sys.exit(f"splice: net {name} has no routing in the routed layout")
        if "+ ROUTED" in base[name]:
            sys.exit(f"splice: net {name} still has its old routing in the base layout")
    if set(base) != set(routed):
        sys.exit("splice: the two layouts have other nets")

    spliced = [parts[0]]
    for part in parts[1:]:
        name = part.split()[1]
        spliced.append(routed[name] if name in names else part)
    with open(args.out, "w") as out:
        out.write(text[:start] + "".join(spliced) + text[end:])
    print(f"splice: {len(names)} nets take their new routing, {len(base) - len(names)} keep theirs")


if __name__ == "__main__":
    main()
