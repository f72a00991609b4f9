#!/usr/bin/env python3

import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.0005
MACRO_TOLERANCE = 0.002
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Failure(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


# liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\r?\n|\n|[ \t\r]+|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def each(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    tokens = []
    for token in LIBERTY_TOKEN.findall(need(path).read_text()):
        if token.startswith("/*") or token.startswith("\\") or token[0] in " \t\r":
            continue
        tokens.append(token)
    position = 0

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            position += 1
            value = []
            while tokens[position] not in (";", "\n", "}"):
                value.append(unquote(tokens[position]))
                position += 1
            if tokens[position] in (";", "\n"):
                position += 1
            parent.attrs[name] = " ".join(value)
            return
        if tokens[position] != "(":
            raise Failure(f"{path}: cannot read the Liberty near '{name} {tokens[position]}'")
        position += 1
        args = [""]
        while tokens[position] != ")":
            if tokens[position] == ",":
                args.append("")
            elif tokens[position] != "\n":
                args[-1] += unquote(tokens[position])
            position += 1
        position += 1
        args = [arg for arg in args if arg]
        while tokens[position] == "\n":
            position += 1
        if tokens[position] == "{":
            position += 1
            group = Group(name, args)
            body(group)
            parent.groups.append(group)
        else:
            if tokens[position] == ";":
                position += 1
            parent.attrs[name] = args

    def body(group):
        nonlocal position
        while True:
            while tokens[position] in ("\n", ";"):
                position += 1
            if tokens[position] == "}":
                position += 1
                return
            statement(group)

    root = Group("root", [])
    while position < len(tokens):
        if tokens[position] in ("\n", ";"):
            position += 1
            continue
        statement(root)
    return root


def bits(name):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    high, low = int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.memory = bool(group.each("memory"))
        self.gate = "clock_gating_integrated_cell" in group.attrs
        self.storage = any(child.kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable") for child in group.groups)
        self.pins = {}
        self.clocks = set()
        self.power = defaultdict(list)
        for pin, direction, clock in self.walk(group, None, False):
            for name in bits(pin.args[0]):
                if direction:
                    self.pins[name] = direction
                if clock:
                    self.clocks.add(name)
                self.power[name].extend(pin.each("internal_power"))

    def walk(self, group, direction, clock):
        for child in group.groups:
            if child.kind in ("bus", "bundle", "pin"):
                own = child.attrs.get("direction", direction)
                own_clock = child.attrs.get("clock", "false") == "true" or clock
                if child.kind == "pin":
                    yield child, own, own_clock
                yield from self.walk(child, own, own_clock)


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in parse_liberty(path).each("library"):
            for group in library.each("cell"):
                cells[group.args[0]] = Cell(group)
    return cells


def scalar(table, where):
    values = table.attrs.get("values")
    if table.args and table.args[0] != "scalar" or values is None:
        raise Failure(f"{where}: a macro's internal power is a table, which this split does not read")
    return float(values[0])


def energy_pj(power, where):
    rise = power.each("rise_power")
    fall = power.each("fall_power")
    return (sum(scalar(table, where) for table in rise) + sum(scalar(table, where) for table in fall)) / 2


# boolean 'when' conditions, evaluated as the timer does, each pin independent

def when_duty(text, duty):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!&*|+^()']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def atom():
        nonlocal position
        token = peek()
        position += 1
        if token == "!":
            value = 1 - atom()
        elif token == "(":
            value = either()
            position += 1
        elif token in ("0", "1"):
            value = float(token)
        else:
            value = duty(token)
        while peek() == "'":
            position += 1
            value = 1 - value
        return value

    def both():
        nonlocal position
        value = atom()
        while peek() not in (None, "|", "+", ")", "^"):
            if peek() in ("&", "*"):
                position += 1
            value *= atom()
        return value

    def differ():
        nonlocal position
        value = both()
        while peek() == "^":
            position += 1
            other = both()
            value = value * (1 - other) + other * (1 - value)
        return value

    def either():
        nonlocal position
        value = differ()
        while peek() in ("|", "+"):
            position += 1
            other = differ()
            value = 1 - (1 - value) * (1 - other)
        return value

    return either()


def state_of(text):
    literals = dict((name, sign != "!") for sign, name in re.findall(r"(!?)\s*([A-Za-z_]\w*)", text or ""))
    enable = [value for name, value in literals.items() if name.endswith("MEN")]
    write = [value for name, value in literals.items() if name.endswith("WEN")]
    read = [value for name, value in literals.items() if name.endswith("REN")]
    if not enable or not enable[0]:
        return "idle"
    if write and write[0] and read and read[0]:
        return "read_write"
    if write and write[0]:
        return "write"
    if read and read[0]:
        return "read"
    return "idle"


# the run folder

def read_report(run):
    report = json.loads(need(run / "report.json").read_text())
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        raise Failure(f"{run}: the power check did not pass in this run")
    figures = report.get("figures", {})
    for figure in ("power_mw", "workload_ns"):
        if figure not in figures:
            raise Failure(f"{run}: report.json has no figure {figure}")
    window = None
    for note in check.get("notes", []):
        match = re.search(r"counted from (\d+) to (\d+) ns", note)
        if match:
            window = (int(match.group(1)), int(match.group(2)))
    if window is None:
        raise Failure(f"{run}: report.json does not give the activity window")
    corner = re.search(r"corner (\S+)", " ".join(item.get("text", "") for item in check.get("items", [])))
    workload = re.search(r"on the run (\S+), mode (\w+)", " ".join(item.get("text", "") for item in check.get("items", [])))
    return report, window, corner.group(1) if corner else "?", workload.groups() if workload else ("?", "?")


def read_instances(run):
    path = need(run / "power" / "instances.tsv")
    with path.open() as file:
        reader = csv.DictReader(file, delimiter="\t")
        missing = [column for column in INSTANCE_COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise Failure(f"{path}: no column {', '.join(missing)}")
        rows = {}
        for row in reader:
            try:
                rows[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"]))
            except (TypeError, ValueError):
                raise Failure(f"{path}: unreadable row for {row.get('instance')}")
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_groups(run):
    groups = defaultdict(set)
    clocks = {}
    for line in need(run / "power" / "clocks.log").read_text().splitlines():
        parts = line.split()
        if len(parts) == 3 and parts[0] == "GROUP":
            groups[parts[1]].add(parts[2])
        elif len(parts) == 4 and parts[0] == "CLOCK":
            clocks[parts[1]] = (float(parts[2]) * 1e9, int(parts[3]))
    if not groups["sequential"] or not clocks:
        raise Failure(f"{run}/power/clocks.log: no register groups or clocks")
    return groups, clocks


def read_activity(run):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in need(run / "activity" / "activity.tcl").read_text().splitlines():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{run}/activity/activity.tcl: no activity")
    return activity


def read_libraries(run):
    text = need(run / "power" / "power.tcl").read_text()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        raise Failure(f"{run}/power/power.tcl: no Liberty list")
    return [Path(path) for path in re.findall(r'"([^"]+)"', match.group(1))]


def read_clock_pins(path):
    with need(path).open() as file:
        reader = csv.DictReader(file, delimiter="\t")
        missing = [column for column in ("instance", "internal_w", "clock_pin_w") if column not in (reader.fieldnames or [])]
        if missing:
            raise Failure(f"{path}: no column {', '.join(missing)}")
        return {row["instance"]: (float(row["internal_w"]), float(row["clock_pin_w"])) for row in reader}


def check_layout(run, report, root):
    defs = [name for name in report.get("inputs", {}) if name.endswith(".def")]
    if len(defs) != 1:
        raise Failure(f"{run}: report.json names no single DEF")
    digest = hashlib.sha256(need(run / "layout" / "final.def").read_bytes()).hexdigest()
    if digest != report["inputs"][defs[0]]:
        raise Failure(f"{run}: layout/final.def is not the layout that the run recorded ({defs[0]})")
    if root is not None:
        current = root / defs[0]
        if current.is_file() and hashlib.sha256(current.read_bytes()).hexdigest() != digest:
            raise Failure(f"{current} has changed since the run")
    return defs[0]


def read_netlist(path, cells):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", need(path).read_text(), flags=re.S)
    ports = {}
    instances = {}
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            for name in match.group(3).split(","):
                name = name.strip()
                if match.group(1) is None:
                    ports[name] = head
                else:
                    for index in range(min(int(match.group(1)), int(match.group(2))), max(int(match.group(1)), int(match.group(2))) + 1):
                        ports[f"{name}[{index}]"] = head
        elif head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((net_name(left), net_name(right)))
        elif head in ("module", "wire", "endmodule", "supply0", "supply1") or head.startswith("endmodule"):
            continue
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            name = match.group(2)[1:] if match.group(2).startswith("\\") else match.group(2)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)", match.group(3)):
                if net.startswith("{"):
                    parts = [part for part in net[1:-1].split(",")]
                    for index, part in enumerate(parts):
                        pins[f"{pin}[{len(parts) - 1 - index}]"] = net_name(part)
                elif net.strip():
                    pins[pin] = net_name(net)
            instances[name] = (match.group(1), pins)
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        library = cells.get(cell)
        if library is None:
            raise Failure(f"{path}: no Liberty for cell {cell} of {name}")
        for pin, net in pins.items():
            direction = library.pins.get(pin)
            if direction is None:
                raise Failure(f"{path}: {name} connects {pin}, which {cell} does not have")
            if direction == "output":
                drivers[find(net)].append(name)
            elif direction == "input":
                loads[find(net)].append(name)
    for port, direction in ports.items():
        if direction == "output":
            loads[find(port)].append(None)
        else:
            drivers[find(port)].append(None)
    fanout = {}
    fanin = {}
    for name, (cell, pins) in instances.items():
        library = cells[cell]
        fanout[name] = [load for pin, net in pins.items() if library.pins.get(pin) == "output" for load in loads[find(net)]]
        fanin[name] = [driver for pin, net in pins.items() if library.pins.get(pin) == "input" for driver in drivers[find(net)]]
    return instances, fanout, fanin


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


# units of the combinational cells, by the registers, macros and ports that their cones reach

def cone_units(logic, edges, endpoint_unit, leaf=None):
    memo = {}
    for start in logic:
        if start in memo:
            continue
        stack = [(start, iter(edges[start]))]
        memo[start] = None
        collected = {start: set()}
        if leaf and not edges[start]:
            collected[start].add(leaf)
        while stack:
            node, children = stack[-1]
            advanced = False
            for child in children:
                if child is None:
                    collected[node].add("")
                elif child in logic:
                    if child not in memo:
                        memo[child] = None
                        collected[child] = {leaf} if leaf and not edges[child] else set()
                        stack.append((child, iter(edges[child])))
                        advanced = True
                        break
                    if memo[child] is not None:
                        collected[node] |= memo[child]
                else:
                    collected[node].add(endpoint_unit(child))
            if not advanced:
                stack.pop()
                memo[node] = frozenset(collected.pop(node))
                if stack:
                    collected[stack[-1][0]] |= memo[node]
    return memo


def main():
    parser = argparse.ArgumentParser(description="power of one level from a power run of the sign-off command, split by cause")
    parser.add_argument("--run", required=True, type=Path, help="folder of a power run of the sign-off command")
    parser.add_argument("--clock-pins", required=True, type=Path, help="table of power_clock_pins.tcl for that run")
    parser.add_argument("--root", type=Path, help="project root that the run read, to see that its layout is unchanged")
    parser.add_argument("--rates", type=Path, help="expected access rates of the macros")
    parser.add_argument("--rate-key", help="entry of the rates file, such as rgn_path.func")
    parser.add_argument("--partition", type=Path, help="power run of the hardened partition that this level instantiates")
    parser.add_argument("--slack", type=Path, help="table of power_sizing_slack.tcl, worst setup slack at each cell")
    parser.add_argument("--json", type=Path, help="breakdown as JSON")
    arguments = parser.parse_args()
    try:
        result = breakdown(arguments)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1
    print(result["text"])
    if arguments.json:
        arguments.json.write_text(json.dumps(result["data"], indent=1) + "\n")
    for problem in result["problems"]:
        print(f"FAIL {problem}")
    return 1 if result["problems"] else 0


def breakdown(arguments):
    run = arguments.run
    report, window, corner, (workload, mode) = read_report(run)
    top = report.get("top", "?")
    layout = check_layout(run, report, arguments.root)
    instances = read_instances(run)
    groups, clocks = read_groups(run)
    activity = read_activity(run)
    cells = read_cells(read_libraries(run))
    clock_pins = read_clock_pins(arguments.clock_pins)
    netlist, fanout, fanin = read_netlist(run / "layout" / "final.v", cells)

    period, _ = max(clocks.values(), key=lambda clock: clock[1])
    window_ns = window[1] - window[0]
    cycles = window_ns / period
    classes = defaultdict(float)
    units = defaultdict(lambda: [0.0, 0.0, 0])
    leakage = defaultdict(float)
    macros = {}
    words = {}
    tree = []
    sizable = []
    problems = []
    frequency = 1e9 / period

    def unit_of(name):
        parts = name.split("/")
        if not parts[0].startswith("u_"):
            return top
        if len(parts) > 2 and parts[1].startswith("u_"):
            return "/".join(parts[:2])
        return parts[0]

    def endpoint_unit(name):
        if name in groups["clock"] and not name.startswith("u_"):
            return "clock tree"
        return unit_of(name)

    endpoints = groups["sequential"] | groups["clock"]
    logic = {name for name in netlist if name not in endpoints}
    forward = cone_units(logic, fanout, endpoint_unit, "unloaded cells (spares)")
    backward = cone_units(logic, fanin, endpoint_unit)
    for name, (cell, internal, switching, leak) in instances.items():
        library = cells.get(cell)
        if library is None:
            raise Failure(f"no Liberty for cell {cell} of {name}")
        physical = "output" not in library.pins.values()
        if physical:
            classes["physical cells/antenna diodes, fill and decap"] += internal + switching
            leakage["physical cells"] += leak
            continue
        if name not in netlist:
            raise Failure(f"{name} ({cell}) is not in the run's netlist")
        if name in groups["clock"]:
            kind = "clock gates" if library.gate else "clock tree"
            classes[f"clock network/{kind}"] += internal + switching
            leakage["clock network"] += leak
            tree.append((name, library.gate, internal + switching))
        elif name in groups["sequential"] and library.memory:
            macros[name] = split_macro(name, library, internal, switching, activity)
            leakage["macros"] += leak
        elif name in groups["sequential"] and not library.storage:
            if internal + switching + leak:
                raise Failure(f"{name} ({cell}) is a block without clock pins and draws power")
            classes[f"partitions/{name}"] += 0.0
        elif name in groups["sequential"]:
            if name not in clock_pins:
                raise Failure(f"{name} is a register without a row in {arguments.clock_pins}")
            as_run, clock = clock_pins[name]
            if abs(as_run - internal) > TOLERANCE * internal + 1e-15:
                raise Failure(f"{name}: {arguments.clock_pins} has {as_run:.6g} W of internal power, the run {internal:.6g} W")
            if clock > internal * (1 + TOLERANCE) + 1e-15:
                raise Failure(f"{name}: clock pin {clock:.4g} W exceeds its internal power {internal:.4g} W")
            classes["clock network/register clock pins"] += clock
            classes["registers/internal"] += internal - clock
            classes["registers/output nets"] += switching
            leakage["registers"] += leak
            prefix = name.replace("/", ".")
            clocked = sum(activity.get(f"{prefix}.{pin}", (0.0, 0.0))[0] for pin in library.clocks) / (2 * frequency)
            changes = max((activity.get(f"{prefix}.{pin}", (0.0, 0.0))[0] / frequency for pin, direction in library.pins.items() if direction == "output"), default=0.0)
            word = re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_.*$", "", name))
            entry = words.setdefault(word, {"unit": unit_of(name), "bits": 0, "clock_pin_mw": 0.0, "internal_mw": 0.0, "clocked": 0.0, "changes": 0.0})
            entry["bits"] += 1
            entry["clock_pin_mw"] += clock * 1e3
            entry["internal_mw"] += (internal - clock + switching) * 1e3
            entry["clocked"] = max(entry["clocked"], clocked)
            entry["changes"] = max(entry["changes"], changes)
        else:
            reached = set(forward.get(name) or ()) - {""}
            if not reached:
                reached = set(backward.get(name) or ()) - {""}
            if not reached and ("" in (forward.get(name) or ()) or "" in (backward.get(name) or ())):
                reached = {"ports"}
            if not reached:
                raise Failure(f"{name} ({cell}) reaches no register, macro or port")
            repair = re.match(r"(rebuffer|load_slew|fanout|wire|split|max_length|hold)\d+$", name)
            drive = re.search(r"_(\d+)$", cell)
            if repair:
                sizable.append((name, cell, internal, switching, f"{repair.group(1)} buffers"))
            elif drive and int(drive.group(1)) > 1:
                sizable.append((name, cell, internal, switching, "logic above drive 1"))
            share = (internal + switching) / len(reached)
            for unit in reached:
                units[unit][0] += share
                if len(reached) > 1:
                    units[unit][1] += share
                units[unit][2] += 1 / len(reached)
            leakage["logic"] += leak
    missing = set(clock_pins) - set(instances)
    if missing:
        raise Failure(f"{arguments.clock_pins} names {len(missing)} registers that the run does not have, such as {sorted(missing)[0]}")

    for name, parts in macros.items():
        for part, value in parts["power"].items():
            classes[f"macros/{name}/{part}"] += value
    for unit, (value, _, _) in units.items():
        classes[f"logic/{unit}"] += value
    for kind, value in leakage.items():
        classes[f"leakage/{kind}"] += value

    total_w = sum(internal + switching + leak for _, internal, switching, leak in instances.values())
    level_w = sum(classes.values())
    figure_w = report["figures"]["power_mw"] / 1e3
    partition = None
    partitions = sorted(name for name in instances if name in groups["sequential"] and not cells[instances[name][0]].storage and not cells[instances[name][0]].memory)
    if arguments.partition:
        partition_report, _, _, _ = read_report(arguments.partition)
        partition = (partition_report["name"], partition_report["figures"]["power_mw"] / 1e3, len(partitions))
    if abs(level_w - total_w) > TOLERANCE * total_w:
        raise Failure(f"classes add up to {level_w * 1e3:.4f} mW, the instances to {total_w * 1e3:.4f} mW")
    if abs(figure_w - total_w) > TOLERANCE * figure_w:
        if not partition or abs(figure_w - total_w - partition[1] * partition[2]) > TOLERANCE * figure_w:
            raise Failure(f"classes add up to {level_w * 1e3:.4f} mW, the run's figure is {figure_w * 1e3:.4f} mW")
    chip_w = total_w + (partition[1] * partition[2] if partition else 0.0)

    rates = access_rates(macros, arguments.rates, arguments.rate_key, problems)

    clock_cells = {name for name, _, _ in tree}
    depth = {}

    def level(name):
        if name not in depth:
            depth[name] = 0
            above = [level(driver) for driver in fanin.get(name, []) if driver in clock_cells]
            gated = any(depth_gated.get(driver) for driver in fanin.get(name, []) if driver in clock_cells)
            depth[name] = 1 + max(above, default=0)
            depth_gated[name] = gated or cells[netlist[name][0]].gate
        return depth[name]

    depth_gated = {}
    sys.setrecursionlimit(max(10000, 4 * len(clock_cells)))
    levels = defaultdict(lambda: {"cells": 0, "mw": 0.0, "behind_gates_mw": 0.0, "gates": 0})
    leaves = {"cells": 0, "mw": 0.0, "registers": 0, "ungated_mw": 0.0, "ungated_registers": 0}
    for name, gate, value in tree:
        row = levels[level(name)]
        row["cells"] += 1
        row["mw"] += value * 1e3
        row["gates"] += int(gate)
        if depth_gated[name] and not gate:
            row["behind_gates_mw"] += value * 1e3
        sinks = [load for load in fanout.get(name, []) if load in clock_pins]
        if sinks and not gate:
            leaves["cells"] += 1
            leaves["mw"] += value * 1e3
            leaves["registers"] += len(sinks)
            if not depth_gated[name]:
                leaves["ungated_mw"] += value * 1e3
                leaves["ungated_registers"] += len(sinks)
    register_units = defaultdict(lambda: {"registers": 0, "clock_pin_mw": 0.0, "internal_mw": 0.0, "clocked_bits": 0.0, "changes_bits": 0.0})
    for word, entry in words.items():
        row = register_units[entry["unit"]]
        row["registers"] += entry["bits"]
        row["clock_pin_mw"] += entry["clock_pin_mw"]
        row["internal_mw"] += entry["internal_mw"]
        row["clocked_bits"] += entry["clocked"] * entry["bits"]
        row["changes_bits"] += entry["changes"] * entry["bits"]
    data = {
        "run": str(run), "name": report.get("name"), "top": top, "layout": layout, "workload": workload, "mode": mode,
        "corner": corner, "window_ns": list(window), "cycles": cycles, "period_ns": period,
        "power_mw": figure_w * 1e3, "level_mw": total_w * 1e3, "chip_mw": chip_w * 1e3,
        "partition": {"name": partition[0], "power_mw": partition[1] * 1e3, "copies": partition[2]} if partition else None,
        "classes_mw": {name: value * 1e3 for name, value in sorted(classes.items())},
        "units": {unit: {"mw": value * 1e3, "shared_mw": shared * 1e3, "cells": round(count)} for unit, (value, shared, count) in units.items()},
        "macros": {name: {key: value for key, value in parts.items() if key != "power"} | {"power_mw": {part: value * 1e3 for part, value in parts["power"].items()}} for name, parts in macros.items()},
        "rates": rates,
        "registers": {unit: row | {"clocked": row["clocked_bits"] / row["registers"], "changes": row["changes_bits"] / row["registers"]} for unit, row in register_units.items()},
        "words": words,
        "tree_levels": {str(key): value for key, value in sorted(levels.items())},
        "tree_leaves": leaves,
        "sizing": sizing(sizable, cells, arguments.slack),
        "tolerance": TOLERANCE,
    }
    return {"text": render(data), "data": data, "problems": problems}


def split_macro(name, library, internal, switching, activity):
    prefix = name.replace("/", ".")
    parts = defaultdict(float)
    energies = {}
    computed = 0.0
    for pin, powers in library.power.items():
        density, duty = activity.get(f"{prefix}.{pin}", (None, None))
        if density is None:
            if any(energy_pj(power, f"{library.name}/{pin}") for power in powers):
                raise Failure(f"no activity for {name}/{pin}")
            continue
        for power in powers:
            energy = energy_pj(power, f"{library.name}/{pin}")
            if not energy:
                continue
            if library.pins.get(pin) != "input":
                raise Failure(f"{library.name}/{pin}: internal power on an output, which this split does not read")
            when = power.attrs.get("when")
            weight = when_duty(when, lambda other: activity.get(f"{prefix}.{other}", (0.0, 0.0))[1]) if when else 1.0
            value = energy * 1e-12 * weight * density
            computed += value
            if pin in library.clocks:
                port = pin.split("_")[0]
                state = state_of(when)
                parts[f"port {port} {state.replace('_', ' and ')}s" if state != "idle" else f"port {port} idle clocks"] += value
                if state in ("read", "write"):
                    energies.setdefault(f"{port} {state}", energy * 2)
            else:
                parts["pins"] += value
    if abs(computed - internal) > MACRO_TOLERANCE * max(internal, 1e-9):
        raise Failure(f"{name}: its Liberty and activity give {computed * 1e3:.4f} mW of internal power, the run {internal * 1e3:.4f} mW")
    parts["pins"] += internal - computed
    parts["output nets"] += switching

    frequency = activity.get(f"{prefix}.{sorted(library.clocks)[0]}", (0.0, 0.0))[0] / 2
    counts = {}
    for port in sorted({pin.split("_")[0] for pin in library.clocks}):
        for kind, suffix in (("read", "REN"), ("write", "WEN")):
            rate = 0.0
            for pin in (f"{port}_{suffix}", f"{port}_BIST_{suffix}"):
                rate += activity.get(f"{prefix}.{pin}", (0.0, 0.0))[1]
            counts[f"{port} {kind}"] = {"per_cycle": rate, "energy_pj": energies.get(f"{port} {kind}", energy_of(library, port, kind)),
                                        "from_counts_mw": rate * energies.get(f"{port} {kind}", energy_of(library, port, kind)) * 1e-12 * frequency * 1e3}
    return {"cell": library.name, "power": dict(parts), "counts": counts, "frequency_mhz": frequency / 1e6}


def energy_of(library, port, kind):
    for pin in sorted(library.clocks):
        if pin.split("_")[0] != port:
            continue
        for power in library.power[pin]:
            if state_of(power.attrs.get("when")) == kind:
                return energy_pj(power, f"{library.name}/{pin}") * 2
    return 0.0


def access_rates(macros, path, key, problems):
    checks = []
    if path:
        table = tomllib.loads(need(path).read_text())
        entry = table
        for part in (key or "").split("."):
            if not isinstance(entry, dict) or part not in entry:
                raise Failure(f"{path}: no entry {key}")
            entry = entry[part]
        tolerance = entry.get("tolerance", 0.01)
        covered = set()
        for row in entry.get("rate", []):
            matched = [name for name in macros if re.fullmatch(row["macro"], name.split("/")[0])]
            if not matched:
                raise Failure(f"{path}: {key} expects a rate for {row['macro']}, which matches no macro")
            accesses = [access.strip() for access in row["access"].split("+")]
            for name in sorted(matched):
                for access in accesses:
                    if access not in macros[name]["counts"]:
                        raise Failure(f"{path}: {name} has no access {access}")
                    covered.add((name, access))
                measured = sum(macros[name]["counts"][access]["per_cycle"] for access in accesses)
                check = {"macro": name, "access": " + ".join(accesses), "per_cycle": measured, "expected": row["per_cycle"],
                         "tolerance": row.get("tolerance", tolerance), "source": row.get("source", "")}
                checks.append(check)
                if abs(measured - check["expected"]) > check["tolerance"]:
                    problems.append(f"{name} {check['access']}: {measured:.4f} per cycle, expected {check['expected']:.4f} within {check['tolerance']}")
        for name in sorted(macros):
            for access in macros[name]["counts"]:
                if (name, access) not in covered:
                    problems.append(f"{name} {access}: no expected rate in {path}")
        checks.sort(key=lambda check: (check["macro"], check["access"]))
    return checks


def mean_energy(library):
    values = []
    for pin, powers in library.power.items():
        if library.pins.get(pin) != "output":
            continue
        for power in powers:
            for table in power.each("rise_power") + power.each("fall_power"):
                for row in table.attrs.get("values", []):
                    values.extend(float(value) for value in row.replace("\\", "").split(",") if value.strip())
    return sum(values) / len(values) if values else 0.0


# repair buffers that setup slack allows to remove, and logic above drive 1 that it allows to
# take down to drive 1, scaled by the ratio of the two cells' mean internal energies
def sizing(sizable, cells, path):
    slack = {}
    if path:
        with need(path).open() as file:
            for row in csv.DictReader(file, delimiter="\t"):
                slack[row["instance"]] = float(row["slack_ns"])
    tiers = {"at least 1.0 ns": 1.0, "0.5 to 1.0 ns": 0.5, "under 0.5 ns": float("-inf")}
    table = defaultdict(lambda: {"cells": 0, "mw": 0.0, "gain_mw": 0.0})
    for name, cell, internal, switching, kind in sizable:
        if path and name not in slack:
            tier = "not timed"
        elif not path:
            tier = "all"
        else:
            tier = next(label for label, floor in tiers.items() if slack[name] >= floor)
        row = table[f"{kind}/{tier}"]
        row["cells"] += 1
        row["mw"] += (internal + switching) * 1e3
        if tier in ("at least 1.0 ns", "0.5 to 1.0 ns") and kind != "hold buffers":
            if kind.endswith("buffers"):
                row["gain_mw"] += internal * 1e3
            else:
                smallest = cells.get(re.sub(r"_\d+$", "_1", cell))
                ratio = mean_energy(smallest) / mean_energy(cells[cell]) if smallest and mean_energy(cells[cell]) else 1.0
                row["gain_mw"] += internal * (1 - min(ratio, 1.0)) * 1e3
    return dict(table)


def render(data):
    lines = []
    level = data["level_mw"]
    classes = data["classes_mw"]
    lines.append(f"{data['name']}: {data['top']} on {data['workload']}, mode {data['mode']}, corner {data['corner']}")
    lines.append(f"window {data['window_ns'][0]} to {data['window_ns'][1]} ns, {data['cycles']:.1f} cycles of {data['period_ns']:.3f} ns; layout {data['layout']}")
    lines.append("")
    lines.append(f"{'class':52s} {'mW':>9s} {'share':>7s}")
    order = ["macros", "clock network", "registers", "logic", "physical cells", "partitions", "leakage"]
    for head in order:
        names = [name for name in classes if name.split("/")[0] == head]
        if not names:
            continue
        subtotal = sum(classes[name] for name in names)
        lines.append(f"{head:52s} {subtotal:9.3f} {100 * subtotal / level:6.1f}%")
        if head == "macros":
            for macro in sorted(data["macros"]):
                value = sum(data["macros"][macro]["power_mw"].values())
                lines.append(f"{'  ' + macro.split('/')[0]:52s} {value:9.3f} {100 * value / level:6.1f}%")
            continue
        if head == "logic":
            names.sort(key=lambda name: -classes[name])
        for name in names:
            label = "  " + "/".join(name.split("/")[1:])
            if head == "logic":
                unit = data["units"][name.split("/", 1)[1]]
                label += f" ({unit['cells']} cells" + (f", {unit['shared_mw']:.3f} shared)" if unit["shared_mw"] >= 0.0005 else ")")
            lines.append(f"{label:52s} {classes[name]:9.3f} {100 * classes[name] / level:6.1f}%")
    lines.append(f"{'level':52s} {level:9.3f}")
    lines.append(f"{'run figure power_mw':52s} {data['power_mw']:9.3f}")
    lines.append(f"classes agree with the instances within {100 * data['tolerance']:.2f}%")
    if data["partition"]:
        partition = data["partition"]
        lines.append(f"{'%d copies at %s power_mw' % (partition['copies'], partition['name']):52s} {partition['copies'] * partition['power_mw']:9.3f}")
        lines.append(f"{'chip':52s} {data['chip_mw']:9.3f}")

    if data["macros"]:
        lines.append("")
        heads = ["reads", "writes", "read and writes", "idle clocks", "pins", "output nets"]
        lines.append(f"{'macro (mW)':18s}" + "".join(f"{head:>12s}" for head in ["reads", "writes", "both states", "idle clocks", "pins", "outputs"]))
        for macro in sorted(data["macros"]):
            power = data["macros"][macro]["power_mw"]
            values = [sum(value for part, value in power.items() if re.fullmatch(rf"port \w+ {head}", part)) if head not in ("pins", "output nets") else power.get(head, 0.0) for head in heads]
            lines.append(f"{macro.split('/')[0]:18s}" + "".join(f"{value:12.3f}" for value in values))
        lines.append("")
        lines.append(f"{'macro access':30s} {'per cycle':>9s} {'pJ':>7s} {'counts mW':>10s} {'run mW':>8s}")
        for macro in sorted(data["macros"]):
            for access, count in data["macros"][macro]["counts"].items():
                port, kind = access.split()
                run_mw = data["macros"][macro]["power_mw"].get(f"port {port} {kind}s", 0.0)
                if count["per_cycle"] or run_mw:
                    lines.append(f"{macro.split('/')[0] + ' ' + access + 's':30s} {count['per_cycle']:9.4f} {count['energy_pj']:7.3f} {count['from_counts_mw']:10.3f} {run_mw:8.3f}")
        if data["rates"]:
            lines.append("")
            lines.append(f"{'against the schedule':40s} {'measured':>9s} {'expected':>9s}  source")
            for row in data["rates"]:
                mark = "ok  " if abs(row["per_cycle"] - row["expected"]) <= row["tolerance"] else "FAIL"
                lines.append(f"{mark} {row['macro'].split('/')[0] + ' ' + row['access']:35s} {row['per_cycle']:9.4f} {row['expected']:9.4f}  {row['source']}")
    lines.append("")
    lines.append(f"{'registers by unit':30s} {'count':>6s} {'clocked':>8s} {'changes':>8s} {'clock pin mW':>13s} {'other mW':>9s}")
    for unit, row in sorted(data["registers"].items(), key=lambda item: -item[1]["clock_pin_mw"]):
        lines.append(f"{unit:30s} {row['registers']:6d} {row['clocked']:8.3f} {row['changes']:8.3f} {row['clock_pin_mw']:13.3f} {row['internal_mw']:9.3f}")
    lines.append("clocked: clock edges per core cycle at the register; changes: output changes per core cycle, the most in a word")

    lines.append("")
    lines.append(f"{'clock tree level':18s} {'cells':>6s} {'gates':>6s} {'mW':>8s} {'behind gates':>13s}")
    for key, row in data["tree_levels"].items():
        lines.append(f"{key:18s} {row['cells']:6d} {row['gates']:6d} {row['mw']:8.3f} {row['behind_gates_mw']:13.3f}")
    leaves = data["tree_leaves"]
    lines.append(f"cells that drive register clock pins: {leaves['cells']}, {leaves['mw']:.3f} mW for {leaves['registers']} registers; "
                 f"outside any gate {leaves['ungated_mw']:.3f} mW for {leaves['ungated_registers']}")

    lines.append("")
    lines.append(f"{'cells that sizing can reach, by slow-corner slack':52s} {'cells':>6s} {'mW':>8s} {'gain mW':>8s}")
    for key, row in sorted(data["sizing"].items()):
        lines.append(f"{key.replace('/', ', '):52s} {row['cells']:6d} {row['mw']:8.3f} {row['gain_mw']:8.3f}")
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
