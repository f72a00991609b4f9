#!/usr/bin/env python3
"""Proves that gating mutants give the same outputs as the original module under any inputs."""
import argparse
import json
import pathlib
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parents[1]
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from gate_mutants import MUTANTS  # noqa: E402

CELLS = [ROOT / "tb/mutants/cells.sv", HERE / "proof_cells.sv"]
CUT_CELLS = [HERE / "proof_macros.sv", HERE / "proof_cells.sv"]
TIMEOUT = 600

# Submodules cut out of a partition proof, as the macros are: their outputs become inputs that
# both copies share, and their inputs outputs that must match. A cut therefore never hides a
# difference, but it fails a proof where a cut module sees a difference that it would not use.
# The stream queues stay in, because a cut of a module with parameters takes one width for all.
STREAMS = ["rgn_path_context", "rgn_path_visit", "rgn_path_accumulator"]
CHIP_CONE = STREAMS
TIME_CONE = STREAMS + ["rgn_path_chip"]

# An isolation mutant leaves every register as it was, so it is proved register by register: each
# register and net of one copy matches the one of the same name in the other, except the tracker's
# sums behind the isolation, and one step of induction must show every match.
TRACKER_SUMS = [f"u_tracker.{name}" for name in (
    "isolated_error", "isolated_state", "doubled", "scaled_phase", "scaled_frequency", "phase", "frequency",
    "phase_next", "frequency_sum", "step_large", "frequency_next", "corrected")] + ["corrected3"]

# Mutants that change no output of the module named with them, from a start with every flip-flop
# at 0 in both copies, whatever the inputs, clocks and resets do. A mutant in a submodule is
# proved in the module that instantiates it, where its clock gate or its reader stands.
PROOFS = {
    "path_control_no_compare": None,
    "path_control_one": None,
    "path_start_one": None,
    "path_start_time": None,
    "antenna_one": None,
    "timebase_one": None,
    "fifo_pop_unqualified": None,
    "fifo_one": None,
    "run_one": None,
    "march_no_check": None,
    "march_one": None,
    "march_check1": None,
    "setting_one": None,
    "setting_written": None,
    "status_one": None,
    "status_written": None,
    "resolve_open": "rtl/rgn_top_shaping.sv",
    "resolve_sum_open": "rtl/rgn_top_shaping.sv",
    "resolve_carry_open": "rtl/rgn_top_shaping.sv",
    "resolve_no_reset": None,
    "march_pins_busy": None,
    "chip_write_no_change": dict(parent="rtl/rgn_path.sv", cut=CHIP_CONE),
    "chip_write_no_masks": dict(parent="rtl/rgn_path.sv", cut=CHIP_CONE),
    "port_no_time_chip": dict(parent="tb_gates/proof_partition_time.sv", cut=TIME_CONE),
    "config_one": None,
    "config_request": None,
    "path_error_open": dict(parent="rtl/rgn_path_context.sv", unmatched=TRACKER_SUMS),
    "path_state_open": dict(parent="rtl/rgn_path_context.sv", unmatched=TRACKER_SUMS),
}

# mutants that the locked testbench kills, on which the same proof must fail
BAD = {
    "path_control_zero": None,
    "march_no_state": None,
    "resolve_inverted": "rtl/rgn_top_shaping.sv",
    "port_sweep_only": dict(parent="tb_gates/proof_partition_time.sv", cut=TIME_CONE),
    "chip_write_no_sweep": dict(parent="rtl/rgn_path.sv", cut=CHIP_CONE),
    "path_error_inverted": dict(parent="rtl/rgn_path_context.sv", unmatched=TRACKER_SUMS),
    # without the timebase in front, time_chip may change while time_start stays high
    "port_no_time_chip/free": dict(parent=None, cut=TIME_CONE),
}


def renamed(path, module, text):
    text, count = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
    if count != 1:
        sys.exit(f"{path}: module {module} is declared {count} times")
    return text


def write_mutant(folder, name, parent):
    path, edits = MUTANTS[name]
    module = pathlib.Path(path).stem
    text = renamed(path, module, (ROOT / path).read_text())
    for before, after in edits:
        if text.count(before) != 1:
            sys.exit(f"{path}: the text to change is found {text.count(before)} times, not once:\n{before}")
        text = text.replace(before, after)
    files = [folder / f"{module}_mutant.sv"]
    files[0].write_text(text)
    if parent is None:
        return module, files

    # the parent, with its instance of the module taken from the mutant
    top = pathlib.Path(parent).stem
    text = renamed(parent, top, (ROOT / parent).read_text())
    text, count = re.subn(rf"^(\s*){module}(\s)", rf"\1{module}_mutant\2", text, flags=re.M)
    if count == 0:
        sys.exit(f"{parent}: no instance of {module}")
    files.append(folder / f"{top}_mutant.sv")
    files[1].write_text(text)
    return top, files


def prove_registers(name, setting, out):
    mutant = name.split("/")[0]
    parent = setting["parent"]
    folder = out / name.replace("/", "_")
    folder.mkdir(parents=True, exist_ok=True)
    module, mutants = write_mutant(folder, mutant, parent)
    files = [ROOT / path for path in json.loads((ROOT / "design.json").read_text())["files"]] + CELLS + mutants
    (folder / "unmatched.txt").write_text("\n".join(setting["unmatched"]) + "\n")
    script = [
        f"read_slang --ignore-assertions {' '.join(str(path) for path in files)} --top {module} --top {module}_mutant",
        "proc",
        "flatten -nocleanup",
        "opt_clean",
        "async2sync",
        f"equiv_make -blacklist unmatched.txt {module} {module}_mutant equiv",
        "hierarchy -top equiv",
        "equiv_simple",
        "equiv_induct -seq 1",
        "equiv_status -assert",
    ]
    (folder / "proof.ys").write_text("\n".join(script) + "\n")
    try:
        result = subprocess.run(["yosys", "-q", "-l", "proof.log", "-s", "proof.ys"], cwd=folder,
                                capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return "UNDECIDED"
    log = (folder / "proof.log").read_text() if (folder / "proof.log").exists() else ""
    if result.returncode == 0 and re.search(r"Of those cells \d+ are proven and 0 are unproven", log):
        return "PASS"
    if "unproven $equiv cells" in log:
        return "FAIL"
    return "ERROR"


def prove(name, setting, out):
    setting = setting if isinstance(setting, dict) else dict(parent=setting)
    if "unmatched" in setting:
        return prove_registers(name, setting, out)
    parent = setting.get("parent")
    mutant = name.split("/")[0]
    folder = out / name.replace("/", "_")
    folder.mkdir(parents=True, exist_ok=True)
    module, mutants = write_mutant(folder, mutant, parent)
    design = json.loads((ROOT / "design.json").read_text())["files"]
    harness = [ROOT / parent] if parent and parent not in design else []
    cut = setting.get("cut")
    cells = CUT_CELLS if cut is not None else CELLS
    files = [ROOT / path for path in design] + cells + harness + mutants
    blackboxes = "".join(f" --blackboxed-module {name}" for name in cut or [])
    script = [
        f"read_slang --ignore-assertions {' '.join(str(path) for path in files)} --top {module} --top {module}_mutant"
        + blackboxes,
        "proc",
        "opt_clean",
    ]
    # macro ports become shared inputs (read data) and compared outputs (selected pins)
    if cut is not None:
        script += ["flatten -nocleanup", f"expose -evert {' '.join(f't:{name}*' for name in ['proof_macro_pins', *cut])}",
                   "opt_clean"]
    script += [
        f"miter -equiv -flatten -make_assert {module} {module}_mutant miter",
        "hierarchy -top miter",
    ]
    # functional mode, in which scan_en is 0; scan shift opens every clock gate anyway
    if re.search(r"input\s+logic\s+scan_en\b", (ROOT / (parent or MUTANTS[mutant][0])).read_text()):
        script += ["delete -port miter/in_scan_en", "cd miter", "connect -set in_scan_en 1'b0", "cd .."]
    script += [
        "setundef -undriven -anyseq",
        "setundef -init -zero",
    ]
    # the solver here only builds the model; ABC's sequential equivalence (latch correspondence,
    # then induction) decides it, where its property-directed engine ran for minutes on the counters
    config = "\n".join([
        "[options]", "mode bmc", "depth 1", "multiclock on", "",
        "[engines]", "abc bmc3", "",
        "[script]", *script, "",
    ])
    (folder / "proof.sby").write_text(config)
    result = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True)
    (folder / "sby.log").write_text(result.stdout + result.stderr)
    model = folder / "proof/model/design_aiger.aig"
    if not model.exists():
        return "ERROR"
    try:
        result = subprocess.run(["yosys-abc", "-c", f"read_aiger {model}; fold; strash; dprove -v"], cwd=folder,
                                capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return "UNDECIDED"
    (folder / "abc.log").write_text(result.stdout + result.stderr)
    if "Networks are equivalent" in result.stdout:
        return "PASS"
    if "Networks are not equivalent" in result.stdout or "NOT EQUIVALENT" in result.stdout:
        return "FAIL"
    return "UNDECIDED"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()
    out = arguments.out.resolve()
    wanted = {name: "PASS" for name in PROOFS}
    wanted.update({name: "FAIL" for name in BAD})
    parents = dict(PROOFS, **BAD)
    names = arguments.names or list(wanted)
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        verdicts = list(pool.map(lambda name: prove(name, parents.get(name), out), names))
    failed = 0
    for name, verdict in zip(names, verdicts):
        good = verdict == wanted.get(name, "PASS")
        failed += not good
        print(f"{'ok  ' if good else 'FAIL'} {name}: {verdict}, expected {wanted.get(name, 'PASS')}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
