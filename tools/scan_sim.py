#!/usr/bin/env python3
"""Runs the scan shift testbench of one level in the team's four-state simulator and judges its log."""
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--simulator", required=True)
parser.add_argument("--include", required=True)
parser.add_argument("--library", action="append", default=[])
parser.add_argument("--plusarg", action="append", default=[])
parser.add_argument("--timeout", type=int, default=900)
parser.add_argument("files", nargs="+")
arguments = parser.parse_args()

os.makedirs(arguments.out, exist_ok=True)
kit_cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
file_list = os.path.join(arguments.out, "files.f")
with open(file_list, "w") as handle:
    handle.write("-timescale 1ns/1ps\n")
    for library in [f"{kit_cells}/sg13g2_udp.v", f"{kit_cells}/sg13g2_stdcell.v"] + arguments.library:
        handle.write(f"-v {library}\n")
    handle.write(f"+incdir+{arguments.include}\n")
    for name in arguments.files:
        handle.write(name + "\n")

log = os.path.join(arguments.out, "sim.log")
command = shlex.split(arguments.simulator) + ["-f", file_list, "--top", "scan_tb", "--seed", "1"]
command += [f"+{plusarg}" for plusarg in arguments.plusarg]
start = time.monotonic()
with open(log, "w") as handle:
    try:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
seconds = time.monotonic() - start

with open(log) as handle:
    lines = [line.rstrip() for line in handle if line.strip()]

# test mode holds every macro idle, so any message of an SRAM model fails the run
model_names = [os.path.basename(library) for library in arguments.library]
errors = [line for line in lines if line.startswith(("ERROR", "FATAL", "%Error"))]
model_errors = [line for line in errors if any(name in line for name in model_names)]
other_errors = [line for line in errors if line not in model_errors and "SCAN FAIL" not in line]
chains = [line for line in lines if re.match(r"chain \d+: ", line)]
verdicts = [line for line in lines if line in ("SCAN PASS",) or "SCAN FAIL" in line]

for line in chains:
    print(line)
print(f"{len(model_errors)} SRAM model messages")
for line in model_errors[:10]:
    print(f"model: {line}")
for line in other_errors[:10]:
    print(f"error: {line}")
print(f"{seconds:.1f} s in the simulator ({log})")

passed = code == 0 and verdicts == ["SCAN PASS"] and not errors and bool(chains)
if code is None:
    print(f"timed out after {arguments.timeout} s")
print("PASS" if passed else "FAIL")
sys.exit(0 if passed else 1)
