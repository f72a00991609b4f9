#!/usr/bin/env python3
"""Estimated power of the top's clock trees at their tree stage, with the gates' activity of a
released layout.

Each run's tree is read from the clock network report of its tree stage (scripts/clock_network.tcl:
cells.tsv, sinks.tsv, figures.txt), which prices every cell at the typical corner with every clock
toggling each cycle. A cell belongs to the trunk (no clock gate before it), to a gate, or to the
group behind a gate, named by the first of its registers. The base run is the released tree's own
stage; the sign-off power runs of that released layout (instances.tsv of each mode) give each
group's share of the full-rate figure, the trunk's and the gates' too, which then weighs the same
group in every run. A group that the base lacks counts at the full rate and is reported."""

import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path


class Failure(Exception):
    pass


def table(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise Failure(f"no rows in {path}")
    return rows


def network(folder):
    folder = Path(folder)
    cells = table(folder / "cells.tsv")
    sinks = table(folder / "sinks.tsv")
    first = {}
    for sink in sinks:
        gate = sink["gate"]
        first[gate] = min(first.get(gate, sink["sink"]), sink["sink"])
    groups = defaultdict(float)
    members = defaultdict(list)
    for cell in cells:
        try:
            power = sum(float(cell[key]) for key in ("internal_w", "switching_w", "leakage_w")) * 1e3
        except (KeyError, ValueError) as error:
            raise Failure(f"{folder}/cells.tsv: unreadable power of {cell.get('cell')}: {error}")
        if cell["kind"] in ("slgcp", "lgcp"):
            group = "gates"
        elif cell["gate"] != "-":
            if cell["gate"] not in first:
                raise Failure(f"{folder}: gate {cell['gate']} drives no sink")
            group = first[cell["gate"]]
        else:
            group = "trunk"
        groups[group] += power
        members[group].append(cell["cell"].replace("\\", ""))
    figures = {}
    figures_file = folder / "figures.txt"
    if not figures_file.is_file():
        raise Failure(f"missing file {figures_file}")
    for line in figures_file.read_text().splitlines():
        parts = line.split()
        if len(parts) == 2:
            figures[parts[0]] = parts[1]
    for key in ("levels", "register_arrival_mean", "network_power_uw"):
        if key not in figures:
            raise Failure(f"{figures_file}: no {key}")
    return groups, members, figures


def shares(groups, members, instances):
    power = {}
    for row in table(instances):
        power[row["instance"].replace("\\", "")] = float(row["total_w"]) * 1e3
    result = {}
    for group, names in members.items():
        missing = [name for name in names if name not in power]
        if missing:
            raise Failure(f"{instances}: no power for {len(missing)} cells of the base's tree, such as {missing[0]}")
        result[group] = sum(power[name] for name in names) / groups[group] if groups[group] > 0 else 1.0
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="clock network report of the released tree's stage")
    parser.add_argument("--instances", nargs=2, required=True, metavar=("FUNC", "BIST"),
                        help="instances.tsv of the released layout's power runs in func and bist")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=FOLDER")
    parser.add_argument("--idle-gates", help="write the base's clock gates whose groups run at most --idle-share of the full rate in every mode")
    parser.add_argument("--idle-share", type=float, default=0.05)
    parser.add_argument("--split", action="store_true",
                        help="print the base's measured power of its trunk, its gates and the branches behind them")
    args = parser.parse_args()
    try:
        base_groups, base_members, _ = network(args.base)
        weights = [shares(base_groups, base_members, path) for path in args.instances]
        if args.split:
            for part in ("trunk", "gates", "behind the gates"):
                names = [part] if part != "behind the gates" else [g for g in base_groups if g not in ("trunk", "gates")]
                values = [sum(base_groups[g] * weight[g] for g in names) for weight in weights]
                print(f"base {part:18s} func {values[0]:.3f} mW, bist {values[1]:.3f} mW")
        if args.idle_gates:
            gates = {}
            for sink in table(Path(args.base) / "sinks.tsv"):
                if sink["gate"] != "-":
                    gates[sink["gate"]] = min(gates.get(sink["gate"], sink["sink"]), sink["sink"])
            idle = sorted(gate for gate, group in gates.items()
                          if all(weight.get(group, 1.0) <= args.idle_share for weight in weights))
            Path(args.idle_gates).write_text("".join(gate + "\n" for gate in idle))
            print(f"{len(idle)} of {len(gates)} clock gates at most {args.idle_share} of the full rate: {args.idle_gates}")
        rows = []
        for run in args.run:
            if "=" not in run:
                raise Failure(f"--run {run}: give NAME=FOLDER")
            name, folder = run.split("=", 1)
            groups, _, figures = network(folder)
            unknown = [group for group in groups if group not in weights[0]]
            estimates = [sum(value * weight.get(group, 1.0) for group, value in groups.items()) for weight in weights]
            rows.append((name, int(figures["levels"]), float(figures["register_arrival_mean"]),
                         float(figures["network_power_uw"]) / 1e3, groups["trunk"], *estimates, len(unknown)))
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1
    print(f"{'run':28s} {'levels':>6s} {'arrival':>8s} {'full-rate':>9s} {'trunk':>7s} {'func':>7s} {'bist':>7s} {'new groups':>10s}")
    for name, levels, arrival, full, trunk, func, bist, unknown in rows:
        print(f"{name:28s} {levels:6d} {arrival:8.3f} {full:9.3f} {trunk:7.3f} {func:7.3f} {bist:7.3f} {unknown:10d}")
    print("levels after the core clock's mux; arrival: mean register arrival at slow, ns; full-rate: the tree with every "
          "clock toggling, mW; trunk, func and bist at typical with the base's gate activity, mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
