#!/usr/bin/env python3
"""Writes the nets of one scope of a SAIF file as a Tcl list of name, density and duty.

The layout tool's SAIF reader splits escaped names such as u_visit\\/cos4\\[0\\] at the slash
and finds no net, so the power session sets each net's activity on its driver instead.
"""
import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def parse(text):
    stack = [[]]
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                fail("the SAIF file closes more lists than it opens")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        fail("the SAIF file is cut short")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def field(entry, key):
    for item in entry:
        if isinstance(item, list) and item and item[0] == key:
            return item[1:]
    return None


arguments = argparse.ArgumentParser()
arguments.add_argument("--saif", required=True)
arguments.add_argument("--scope", required=True, help="instance path below the file's top, such as rgn_tb/dut/u_path0")
arguments.add_argument("--out", required=True)
arguments.add_argument("--window-ns", type=float, required=True, help="length of the window that the run was asked for")
arguments.add_argument("--max-unknown", type=float, default=0.05,
                       help="largest share of net time at X before the file is refused")
options = arguments.parse_args()

try:
    with open(options.saif) as handle:
        tree = parse(handle.read())
except OSError as error:
    fail(f"no activity: {error}")
if not tree or tree[0] != "SAIFILE":
    fail(f"{options.saif} is not a SAIF file")

timescale = field(tree, "TIMESCALE")
duration = field(tree, "DURATION")
if not timescale or not duration:
    fail(f"{options.saif} has no TIMESCALE or DURATION")
scale_match = re.fullmatch(r"(\d+)\s*(\w+)", " ".join(timescale))
if not scale_match or scale_match.group(2) not in UNITS:
    fail(f"unknown TIMESCALE {' '.join(timescale)}")
tick_ns = int(scale_match.group(1)) * UNITS[scale_match.group(2)] * 1e9
duration_ns = float(duration[0]) * tick_ns
if abs(duration_ns - options.window_ns) > 1.0:
    fail(f"the window of the file is {duration_ns:.1f} ns long, and the run was asked for {options.window_ns:.1f} ns")

# walk down to the scope
node = tree
for name in options.scope.split("/"):
    children = [item for item in node if isinstance(item, list) and len(item) > 1
                and item[0] == "INSTANCE" and unescape(item[1]) == name]
    if not children:
        fail(f"{options.saif} has no instance {name} on the way to {options.scope}")
    node = children[0]

# nets of the scope itself; instances below it are macro models or partitions, whose pins are
# reached by the scope's own nets
nets = []
unknown_time = 0.0
net_time = 0.0
for section in node:
    if not (isinstance(section, list) and section and section[0] == "NET"):
        continue
    for entry in section[1:]:
        if not isinstance(entry, list) or not entry:
            continue
        values = {}
        for item in entry[1:]:
            if isinstance(item, list) and len(item) == 2:
                values[item[0]] = float(item[1])
        if "TC" not in values or "T0" not in values or "T1" not in values:
            fail(f"net {entry[0]} has no T0, T1 or TC")
        name = unescape(entry[0])
        if any(character in name for character in "{} "):
            fail(f"net name {name} cannot stand in a Tcl list")
        known = values["T0"] + values["T1"]
        unknown_time += values.get("TX", 0.0)
        net_time += known + values.get("TX", 0.0)
        duty = values["T1"] / known if known > 0 else 0.0
        nets.append((name, values["TC"] / duration_ns, duty))

if not nets:
    fail(f"{options.saif} has no nets under {options.scope}")
unknown_share = unknown_time / net_time if net_time else 1.0
if unknown_share > options.max_unknown:
    fail(f"{unknown_share:.1%} of the net time under {options.scope} is unknown (X), more than "
         f"{options.max_unknown:.1%}: the window reaches into reset or the file is not a workload run")

with open(options.out, "w") as handle:
    handle.write(f"set activity_window_ns {duration_ns:.3f}\n")
    handle.write(f"set activity_unknown_share {unknown_share:.6f}\n")
    handle.write("set activity_nets {\n")
    for name, density, duty in nets:
        handle.write(f"  {{{name}}} {density:.6g} {duty:.6g}\n")
    handle.write("}\n")
print(f"ok   {len(nets)} nets under {options.scope}, window {duration_ns:.0f} ns, "
      f"{unknown_share:.3%} of the net time unknown")
