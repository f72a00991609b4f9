#!/usr/bin/env python3
"""Add the partition's static IR drop to the top's drop at the partition's supply pins, in each variant."""

import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

PARTITION, TOP = "rgn_path", "rgn_top"
NETS = ("VDD", "VSS")


class Missing(Exception):
    pass


def limit(level):
    """The level's share of the drop, from its locked limits file."""
    limits = tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except KeyError:
        raise Missing(f"signoff/{level}.limits.toml gives no ir_drop_pct") from None


def report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Missing(f"no report at {path}")
    return json.loads(path.read_text())


def item(run, check, name):
    for entry in run.get("checks", {}).get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry
    raise Missing(f"{run['name']}: the {check} check has no item {name}")


def worst(run, net):
    """(percent, millivolts) of the level's own worst drop on the net."""
    entry = item(run, "ir", f"drop/{net}")
    match = re.match(r"([\d.eE+-]+) % .*?, ([\d.eE+-]+) mV at ", entry["text"])
    if not match:
        raise Missing(f"{run['name']}: drop/{net} gives no figure ({entry['text']})")
    return float(match[1]), float(match[2])


def supply_volts(run):
    """The supply of the corner at which power was measured, from its name (typ_1p20V_25C)."""
    text = item(run, "power", "total")["text"]
    match = re.search(r"corner \w*?_(\d+)p(\d+)V_", text)
    if not match:
        raise Missing(f"{run['name']}: no supply voltage in the power item ({text})")
    return float(f"{match[1]}.{match[2]}")


def check_run(run, variant, workload):
    """The run measured the variant's mode on its testbench run."""
    text = item(run, "power", "total")["text"]
    if f"on the run {workload}, mode {variant}," not in text:
        raise Missing(f"{run['name']}: power comes from another run or mode ({text})")
    if run["checks"]["ir"].get("status") not in ("pass", "fail"):
        raise Missing(f"{run['name']}: the ir check did not run ({run['checks']['ir'].get('status')})")


def check_inputs(run):
    """Every file that the run read, the layout first of all, is still as it was."""
    for name, digest in run.get("inputs", {}).items():
        path = Path(name)
        if not path.is_file() or hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            raise Missing(f"{run['name']}: {name} has changed since the run")


def partition_instances(run):
    """The partition's instances in the top's layout."""
    layouts = [path for path in run.get("inputs", {}) if path.endswith(".def")]
    if len(layouts) != 1:
        raise Missing(f"{run['name']}: the report names no single layout among its inputs")
    names = re.findall(rf"^\s*-\s+(\S+)\s+{PARTITION}\s", Path(layouts[0]).read_text(), re.M)
    if not names:
        raise Missing(f"{run['name']}: {layouts[0]} places no {PARTITION}")
    return names


def drop_at_pins(folder, net, names, volts):
    """{instance: worst drop in mV} of the top's grid at the supply pins of each partition instance."""
    path = folder / "ir" / f"{net}.voltage.csv"
    if not path.is_file():
        raise Missing(f"no voltages at {path}")
    ideal = volts if net == "VDD" else 0.0
    drops = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            name = row["Instance"].replace("\\", "")
            if name in names:
                drops[name] = max(drops.get(name, 0.0), 1e3 * abs(float(row["Voltage"]) - ideal))
    if set(drops) != set(names):
        raise Missing(f"{path} has no voltage at {', '.join(sorted(set(names) - set(drops)))}")
    return drops


def partition_power_in_top(top, partition):
    """The top must count each partition copy with this variant's partition power."""
    counted = [re.search(rf"each {PARTITION} counts with the ([\d.eE+-]+) mW", note)
               for note in top["checks"]["power"].get("notes", [])]
    counted = [float(match[1]) for match in counted if match]
    own = partition.get("figures", {}).get("power_mw")
    if own is None:
        raise Missing(f"{partition['name']}: no power_mw figure")
    if not counted:
        raise Missing(f"{top['name']}: the top does not count the partitions with the power of their own run")
    if abs(counted[0] - own) > 1e-3 * own:
        raise Missing(f"{top['name']}: each {PARTITION} counts with {counted[0]:g} mW, "
                      f"but {partition['name']} measured {own:.4g} mW")
    return own


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/power", type=Path)
    parser.add_argument("--variant", action="append", required=True,
                        help="variant and its testbench run, such as bist:test=bist")
    arguments = parser.parse_args()

    budget = limit(PARTITION) + limit(TOP)
    print(f"limit: {budget:g}% of the supply per rail, {limit(PARTITION):g}% in the partition and {limit(TOP):g}% at the top")
    print("| variant | net | partition % | top at partition pins % | sum % | top worst % | rail worst % | verdict |")
    print("|---|---|---|---|---|---|---|---|")
    failures = 0
    for pair in arguments.variant:
        variant, _, workload = pair.partition(":")
        try:
            partition = report(arguments.reports / f"{PARTITION}-{variant}")
            top = report(arguments.reports / f"{TOP}-{variant}")
            for run in (partition, top):
                check_run(run, variant, workload)
                check_inputs(run)
            watts = partition_power_in_top(top, partition)
            volts = supply_volts(top)
            names = partition_instances(top)
            for net in NETS:
                own, _ = worst(partition, net)
                top_worst, _ = worst(top, net)
                pins = drop_at_pins(arguments.reports / f"{TOP}-{variant}", net, names, volts)
                at_pins = 100 * max(pins.values()) / (1e3 * volts)
                total = own + at_pins
                rail = max(total, top_worst)
                verdict = "ok" if rail <= budget else "FAIL"
                failures += verdict != "ok"
                print(f"| {variant} | {net} | {own:.4f} | {at_pins:.4f} ({max(pins, key=pins.get)}) | {total:.4f} "
                      f"| {top_worst:.4f} | {rail:.4f} | {verdict} |")
            print(f"{variant}: each partition copy draws {watts:.4g} mW in the top's grid")
        except (Missing, OSError, ValueError, KeyError) as error:
            failures += 1
            print(f"| {variant} | | | | | | | FAIL: {error} |")
    print(f"{'FAIL' if failures else 'PASS'} summed IR drop: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
