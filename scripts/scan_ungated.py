#!/usr/bin/env python3
"""Copies a partition netlist with one macro's BIST_EN pins driven by a scan flop.

The flop is the one that follows the macro's functional enable in its chain, so during shift
BIST_EN changes one cycle after the enable has carried the same bit, and the macro model sees
an access next to a change of BIST_EN whatever the chain order.
"""
import re
import sys

netlist, out_path, macro = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(netlist).read()

instance = re.search(r"\\%s/u_macro\s+\((.*?)\);" % re.escape(macro), text, re.S)
if not instance:
    sys.exit(f"no instance {macro}/u_macro in {netlist}")
enable = re.search(r"\.A_MEN\(([^()]*)\)", instance.group(1))
if not enable:
    sys.exit(f"{macro}/u_macro has no A_MEN connection")
enable_net = enable.group(1).strip()

# the enable may reach the macro through buffers, or pairs of inverters, from its flop
drivers = {}
for cell in re.finditer(r"sg13g2_(buf|inv)_\d+\s+\S+\s+\((.*?)\);", text, re.S):
    output = re.search(r"\.[XY]\(([^()]*)\)", cell.group(2))
    source = re.search(r"\.A\(([^()]*)\)", cell.group(2))
    if output and source:
        drivers[output.group(1).strip()] = (source.group(1).strip(), cell.group(1) == "inv")
inverted = False
while enable_net in drivers:
    enable_net, inverts = drivers[enable_net]
    inverted ^= inverts

# from release 2.1 the enable passes a gate that holds it off during reset: follow the gate's
# input that carries the enable, whose polarity the gate keeps, or inverts where the sizing
# recovery has mapped the gate to a nand and an inverter
flops = set()
for cell in re.finditer(r"sg13g2_sdf\w+\s+\S+\s+\((.*?)\);", text, re.S):
    output = re.search(r"\.Q\(([^()]*)\)", cell.group(1))
    if output:
        flops.add(output.group(1).strip())
kept_inputs = {"sg13g2_nor2b_1": ["B_N"], "sg13g2_and2_1": ["A", "B"], "sg13g2_and2_2": ["A", "B"],
               "sg13g2_nand2_1": ["A", "B"], "sg13g2_nand2_2": ["A", "B"]}
inverting_gates = {"sg13g2_nand2_1", "sg13g2_nand2_2"}
if enable_net not in flops:
    gate = None
    for cell in re.finditer(r"(sg13g2_\w+)\s+\S+\s+\((.*?)\);", text, re.S):
        output = re.search(r"\.[XY]\(([^()]*)\)", cell.group(2))
        if output and output.group(1).strip() == enable_net:
            gate = cell
            break
    if gate is None or gate.group(1) not in kept_inputs:
        sys.exit(f"{macro}/u_macro's A_MEN comes from {gate.group(1) if gate else 'no cell'}, not a flop or a reset gate")
    inverted ^= gate.group(1) in inverting_gates
    for pin in kept_inputs[gate.group(1)]:
        source = re.search(r"\.%s\(([^()]*)\)" % pin, gate.group(2)).group(1).strip()
        through = False
        while source in drivers:
            source, inverts = drivers[source]
            through ^= inverts
        if source in flops:
            enable_net = source
            inverted ^= through
            break
    else:
        sys.exit(f"{macro}/u_macro's A_MEN gate has no input from a flop")
if inverted:
    sys.exit(f"{macro}/u_macro's A_MEN is the inverse of {enable_net}")

follower = None
for cell in re.finditer(r"(sg13g2_sdf\w+)\s+(\S+)\s+\((.*?)\);", text, re.S):
    pins = cell.group(3)
    scan_data = re.search(r"\.SCD\(([^()]*)\)", pins)
    if scan_data and scan_data.group(1).strip() == enable_net:
        follower = re.search(r"\.Q\(([^()]*)\)", pins).group(1).strip()
        break
if follower is None:
    sys.exit(f"no scan flop follows {enable_net} in its chain")

body = instance.group(1)
changed, count = re.subn(r"\.([AB])_BIST_EN\([^()]*\)", lambda m: f".{m.group(1)}_BIST_EN({follower} )", body)
if count != 2:
    sys.exit(f"{macro}/u_macro has {count} BIST_EN pins, not 2")
open(out_path, "w").write(text[:instance.start(1)] + changed + text[instance.end(1):])
print(f"{macro}/u_macro: BIST_EN from {follower}, which follows {enable_net}")
