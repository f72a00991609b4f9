#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

# the schedule's share of cycles whose result a unit does not use: a correction uses the
# tracker in 0.15 of the cycles, and visits use the visit and sum arithmetic in 0.8
ISOLATION = {
    "rgn_path": {"u_context/u_tracker": 0.85, "u_accumulator": 0.2, "u_visit": 0.2},
}

# a word that changed in no cycle of the window is loaded only on its own events; one that
# changed in at most a fifth of the cycles is loaded in free slots; one that changed in at most
# four fifths holds through the free slots
ENABLE_RATES = [(0.0, 0.0), (0.2, 0.2), (0.8, 0.8)]
SMALLEST_WORD = 4

# a shallower tree keeps its leaves and about half the power of the levels above them
TREE_SHARE = 0.5

# half the visits find their three chips in one word, so each bank is read in three quarters
# of the visits that read it today
CHIP_READS_KEPT = 0.75


def load(path):
    if not Path(path).is_file():
        sys.exit(f"FAIL missing breakdown {path}")
    return json.loads(Path(path).read_text())


def gating(level):
    leaves = level["tree_leaves"]
    per_register = leaves["ungated_mw"] / leaves["ungated_registers"] if leaves["ungated_registers"] else 0.0
    gates = sum(row["gates"] for row in level["tree_levels"].values())
    gate_mw = level["classes_mw"].get("clock network/clock gates", 0.0) / gates if gates else 0.0
    pins = tree = cost = 0.0
    words = 0
    for entry in level["words"].values():
        if entry["clocked"] < 0.99 or entry["bits"] < SMALLEST_WORD:
            continue
        rate = next((enable for limit, enable in ENABLE_RATES if entry["changes"] <= limit), None)
        if rate is None:
            continue
        pins += entry["clock_pin_mw"] * (1 - rate)
        tree += entry["bits"] * per_register * (1 - rate)
        cost += gate_mw
        words += 1
    return pins + tree - cost, f"{words} words; clock pins {pins:.3f}, their leaf buffers {tree:.3f}, new gates -{cost:.3f}"


def isolation(level):
    shares = ISOLATION.get(level["top"], {})
    parts = []
    gain = 0.0
    for unit, unused in shares.items():
        logic = level["classes_mw"].get(f"logic/{unit}", 0.0)
        gain += logic * unused
        parts.append(f"{unit} {logic:.3f} x {unused}")
    return gain, ", ".join(parts) or "none planned"


def chip_reads(level):
    gain = counted = 0.0
    for name, macro in level["macros"].items():
        if not name.startswith("u_chip_"):
            continue
        read = macro["counts"]["A read"]
        rate = read["per_cycle"]
        kept = rate * CHIP_READS_KEPT
        energy_mw = read["energy_pj"] * 1e-12 * macro["frequency_mhz"] * 1e6 * 1e3
        gain += energy_mw * (rate ** 2 - kept ** 2)
        counted += energy_mw * (rate - kept)
    return gain, f"from counts {counted:.3f}" if gain else "no chip banks"


def tree_levels(level):
    tree = level["classes_mw"].get("clock network/clock tree", 0.0)
    above = tree - level["tree_leaves"]["mw"]
    return above * TREE_SHARE, f"{len(level['tree_levels'])} levels, {above:.3f} above the leaves"


def sizing(level):
    gain = sum(row["gain_mw"] for row in level["sizing"].values())
    return gain, "repair buffers and logic with at least 0.5 ns of slow-corner slack"


CHANGES = [
    ("clock gates for register groups that hold", gating),
    ("operand isolation of unused arithmetic", isolation),
    ("chip bank reads that a visit discards", chip_reads),
    ("a clock tree with fewer levels", tree_levels),
    ("sizing recovery after route", sizing),
]


def main():
    parser = argparse.ArgumentParser(description="what each planned power recovery can gain, from the breakdowns of both levels")
    parser.add_argument("--partition", required=True, help="breakdown JSON of the partition")
    parser.add_argument("--top", required=True, help="breakdown JSON of the top, with the partition's copies")
    parser.add_argument("--target-mw", type=float, help="chip power to reach")
    arguments = parser.parse_args()
    partition = load(arguments.partition)
    top = load(arguments.top)
    if not top.get("partition"):
        sys.exit("FAIL the top's breakdown does not count the partition's copies")
    copies = top["partition"]["copies"]
    chip = top["chip_mw"]
    print(f"{'change':44s} {'partition':>9s} {'top':>7s} {'chip':>7s}  basis")
    total = 0.0
    for label, estimate in CHANGES:
        inside, inside_basis = estimate(partition)
        outside, outside_basis = estimate(top)
        gain = copies * inside + outside
        total += gain
        print(f"{label:44s} {inside:9.3f} {outside:7.3f} {gain:7.3f}  partition: {inside_basis}; top: {outside_basis}")
    print(f"{'all, if they added up':44s} {'':9s} {'':7s} {total:7.3f}")
    if arguments.target_mw is None:
        print(f"chip {chip:.3f} mW; estimated {chip - total:.3f} mW after all")
    else:
        print(f"chip {chip:.3f} mW, target {arguments.target_mw:.1f} mW, to recover {chip - arguments.target_mw:.3f} mW; "
              f"estimated {chip - total:.3f} mW after all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
