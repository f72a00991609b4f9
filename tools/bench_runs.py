#!/usr/bin/env python3
"""Runs every testbench run of a design description in the team's four-state simulator."""
import json
import os
import shlex
import subprocess
import sys

design_path, out_dir, simulator = sys.argv[1], sys.argv[2], sys.argv[3]
with open(design_path) as handle:
    design = json.load(handle)

bench = design["bench"]
kit_cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
os.makedirs(out_dir, exist_ok=True)

# kit cells instantiated in the RTL (clock gate, clock mux) come from the kit's models
file_list = os.path.join(out_dir, "files.f")
with open(file_list, "w") as handle:
    handle.write(f"-timescale {bench.get('timescale', '1ns/1ps')}\n")
    handle.write(f"-v {kit_cells}/sg13g2_udp.v\n")
    handle.write(f"-v {kit_cells}/sg13g2_stdcell.v\n")
    for name in design["files"] + bench["files"]:
        handle.write(name + "\n")

period = design["clocks"][0]["period_ns"]
failed = 0
for index, plusargs in enumerate(bench["plusargs"]):
    name = plusargs.split()[0].lstrip("+")
    log = os.path.join(out_dir, f"run{index}.log")
    command = shlex.split(simulator) + ["-f", file_list, "--top", bench["top"], "--seed", "1"]
    command += plusargs.split() + [f"+period_ns={period}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"
    passed = passed and not any("BENCH FAIL" in line for line in lines)
    print(f"{'ok  ' if passed else 'FAIL'} {plusargs.split()[0]} ({log})")
    if not passed:
        failed += 1
        print("\n".join("   | " + line for line in lines[-8:]))

print(f"{len(bench['plusargs']) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
