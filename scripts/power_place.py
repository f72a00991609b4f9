#!/usr/bin/env python3
"""Sums the power estimate of both levels into the chip, with the partitions counted at the top."""
import argparse
import json
import os
import sys

LEVELS = ("rgn_path", "rgn_top")
CLASSES = ("sequential", "combinational", "clock", "macro")
GROUPS = {"sequential": "Sequential", "combinational": "Combinational", "clock": "Clock", "macro": "Macro"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_level(run, level):
    power_path = os.path.join(run, f"{level}.power.json")
    figures_path = os.path.join(run, f"{level}.figures")
    if not (os.path.exists(power_path) and os.path.exists(figures_path)):
        fail(f"no estimate of {level} in {run}")
    with open(power_path) as handle:
        groups = json.load(handle)
    figures = {}
    with open(figures_path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            figures[key] = value
    for key in ("stage", "clocks", "clock_pins", "partitions", "wires"):
        if key not in figures:
            fail(f"{figures_path} has no {key}")
    mw = {}
    for name, group in GROUPS.items():
        if group not in groups:
            fail(f"{power_path} has no group {group}")
        mw[name] = groups[group]["total"] * 1e3
    total = groups["Total"]["total"] * 1e3
    if abs(sum(mw.values()) - total) > 1e-3 * max(total, 1e-9) or groups["Pad"]["total"] != 0:
        fail(f"the groups of {power_path} do not add up to its total of {total:.3f} mW")
    return {"mw": mw, "total": total, "figures": figures}


def read_tree(path):
    if not os.path.exists(path):
        fail(f"no clock tree reference at {path} (make power-place-tree on a routed layout)")
    with open(path) as handle:
        return json.load(handle)


arguments = argparse.ArgumentParser()
arguments.add_argument("--run", required=True, help="folder of one stage's estimate")
arguments.add_argument("--tree", help="clock tree per clock pin, for a layout without a tree")
arguments.add_argument("--signoff", help="folder of the sign-off command's power runs, LEVEL-func/report.json")
arguments.add_argument("--json")
arguments.add_argument("--write-tree", help="write the clock tree per clock pin of this run, a routed one")
arguments.add_argument("--tree-source", default="")
options = arguments.parse_args()

levels = {level: read_level(options.run, level) for level in LEVELS}

# the reference tree: each level's clock class per clock pin on a layout with its tree
if options.write_tree:
    tree = {"source": options.tree_source}
    for level, data in levels.items():
        if data["figures"]["clocks"] != "propagated":
            fail(f"{level} has no clock tree in {options.run}")
        pins = int(data["figures"]["clock_pins"])
        tree[level] = {"clock_uw_per_pin": round(1e3 * data["mw"]["clock"] / pins, 4), "clock_pins": pins,
                       "clock_mw": round(data["mw"]["clock"], 4), "stage": data["figures"]["stage"]}
    with open(options.write_tree, "w") as handle:
        json.dump(tree, handle, indent=2)
        handle.write("\n")
    for level in LEVELS:
        print(f"ok   {level}: {tree[level]['clock_uw_per_pin']} uW per clock pin "
              f"({tree[level]['clock_mw']} mW on {tree[level]['clock_pins']} pins)")
    sys.exit(0)

# a level without a tree counts the reference tree's power per clock pin in place of its clock class
tree = None
for level, data in levels.items():
    data["ideal_clock_mw"] = data["mw"]["clock"]
    if data["figures"]["clocks"] == "ideal":
        tree = tree or read_tree(options.tree)
        if level not in tree:
            fail(f"the clock tree reference has no {level}")
        data["mw"]["clock"] = tree[level]["clock_uw_per_pin"] * int(data["figures"]["clock_pins"]) / 1e3
        data["total"] += data["mw"]["clock"] - data["ideal_clock_mw"]

partitions = int(levels["rgn_top"]["figures"]["partitions"])
if partitions == 0:
    fail("the top places no partition")
path = levels["rgn_path"]
top = levels["rgn_top"]
chip = {name: top["mw"][name] + partitions * path["mw"][name] for name in CLASSES}
chip_total = top["total"] + partitions * path["total"]

# the sign-off runs, with the partitions taken out of the top's macro class
signoff = None
if options.signoff:
    signoff = {}
    for level in LEVELS:
        report_path = os.path.join(options.signoff, f"{level}-func", "report.json")
        if not os.path.exists(report_path):
            fail(f"no sign-off power run at {report_path}")
        with open(report_path) as handle:
            figures = json.load(handle)["figures"]
        signoff[level] = {name: figures[f"{name}_power_mw"] for name in CLASSES}
        signoff[level]["total"] = figures["power_mw"]
    signoff["rgn_top"]["macro"] -= partitions * signoff["rgn_path"]["total"]
    signoff["rgn_top"]["total"] -= partitions * signoff["rgn_path"]["total"]
    signoff["chip"] = {name: signoff["rgn_top"][name] + partitions * signoff["rgn_path"][name]
                       for name in list(CLASSES) + ["total"]}

stage = path["figures"]["stage"]
print(f"power at the typical corner, stage {stage}, wires {path['figures']['wires']}, "
      f"{partitions} partitions at the top, mW")
header = f"{'class':<15}{'partition':>11}{'top':>9}{'chip':>9}"
if signoff:
    header += f"{'sign-off':>10}{'difference':>12}"
print(header)
rows = [(name, path["mw"][name], top["mw"][name], chip[name]) for name in CLASSES]
rows.append(("total", path["total"], top["total"], chip_total))
for name, partition_mw, top_mw, chip_mw in rows:
    line = f"{name:<15}{partition_mw:>11.2f}{top_mw:>9.2f}{chip_mw:>9.2f}"
    if signoff:
        reference = signoff["chip"][name]
        line += f"{reference:>10.2f}{100 * (chip_mw - reference) / reference:>+11.1f}%"
    print(line)
for level, data in levels.items():
    figures = data["figures"]
    note = f"{level}: clocks {figures['clocks']}, {figures['clock_pins']} clock pins"
    if figures["clocks"] == "ideal":
        note += (f", clock class {data['mw']['clock']:.2f} mW from the reference tree "
                 f"(the placed clock gates and nets alone {data['ideal_clock_mw']:.2f} mW)")
    print(note)

if options.json:
    result = {"stage": stage, "wires": path["figures"]["wires"], "partitions": partitions,
              "levels": {level: {"mw": data["mw"], "total_mw": data["total"], "ideal_clock_mw": data["ideal_clock_mw"],
                                 "figures": data["figures"]} for level, data in levels.items()},
              "chip": dict(chip, total=chip_total)}
    if signoff:
        result["signoff"] = signoff
    with open(options.json, "w") as handle:
        json.dump(result, handle, indent=2)
