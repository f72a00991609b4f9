#!/usr/bin/env python3
"""Copy a partition's views and put another release's clock pin into the slow one.

The slow view's core_clk pin takes, from the other release's slow view, either its capacitance
(--part cap) or its min_clock_tree_path and max_clock_tree_path tables (--part paths); the rest
stays. The tree stage reads the slow view alone."""

import argparse
import re
import shutil
import sys
from pathlib import Path

SLOW = "rgn_path_slow_1p08V_125C.lib"


def clock_pin(text, name):
    start = text.find('pin("core_clk")')
    end = text.find('pin("core_rst_n")', start)
    if start < 0 or end < 0:
        sys.exit(f"FAIL {name}: no core_clk pin before core_rst_n")
    return start, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="views folder whose views are copied")
    parser.add_argument("--other", required=True, help="views folder whose clock pin is taken")
    parser.add_argument("--part", required=True, choices=["cap", "paths"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    base, other, out = Path(args.base), Path(args.other), Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    copied = 0
    for view in sorted(base.iterdir()):
        if view.suffix in (".lib", ".lef"):
            shutil.copy(view, out / view.name)
            copied += 1
    if not (base / SLOW).is_file() or not (other / SLOW).is_file():
        sys.exit(f"FAIL {SLOW} is missing in {base} or {other}")
    text = (base / SLOW).read_text()
    other_text = (other / SLOW).read_text()
    start, end = clock_pin(text, base / SLOW)
    other_start, other_end = clock_pin(other_text, other / SLOW)
    pin, other_pin = text[start:end], other_text[other_start:other_end]
    changed = 0
    if args.part == "cap":
        for key in ("capacitance", "rise_capacitance", "fall_capacitance"):
            value = re.search(r"\n\s*" + key + r" : ([\d.]+);", other_pin)
            pin, count = re.subn(r"(\n\s*" + key + r" : )[\d.]+;", lambda m: m.group(1) + value.group(1) + ";", pin, count=1)
            changed += count
        for key in ("rise_capacitance_range", "fall_capacitance_range"):
            value = re.search(key + r" \(([^)]*)\)", other_pin)
            pin, count = re.subn(key + r" \([^)]*\)", key + " (" + value.group(1) + ")", pin, count=1)
            changed += count
        wanted = 5
    else:
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            pattern = r"timing_type : " + kind + r";.*?\n      \}"
            table = re.search(pattern, other_pin, re.S)
            if not table:
                sys.exit(f"FAIL {other / SLOW}: no {kind} on core_clk")
            pin, count = re.subn(pattern, lambda m: table.group(0), pin, count=1, flags=re.S)
            changed += count
        wanted = 2
    if changed != wanted:
        sys.exit(f"FAIL {base / SLOW}: {changed} of {wanted} entries of core_clk replaced")
    (out / SLOW).write_text(text[:start] + pin + text[end:])
    print(f"views {base} with the clock pin's {args.part} of {other}: {copied} files in {out}")


if __name__ == "__main__":
    main()
