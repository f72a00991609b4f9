#!/usr/bin/env python3
"""Runs the locked testbench, then the gating tests, on mutants of the clock gate enables and
operand isolation of release 1.3."""
import argparse
import json
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parents[1]
HERE = pathlib.Path(__file__).resolve().parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
LIBERTY = [
    KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
    KIT / "sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
]

PATH_BIST = "rtl/rgn_path_bist.sv"
PATH_CHIP = "rtl/rgn_path_chip.sv"
PATH_CONTEXT = "rtl/rgn_path_context.sv"
SEQUENCER = "rtl/rgn_path_sequencer.sv"
TRACKER = "rtl/rgn_path_tracker.sv"
ANTENNA = "rtl/rgn_top_antenna.sv"
TIMEBASE = "rtl/rgn_top_timebase.sv"
COMBINER = "rtl/rgn_top_combiner.sv"
FIFO = "rtl/rgn_top_fifo.sv"
CROSSING = "rtl/rgn_top_crossing.sv"
TOP_BIST = "rtl/rgn_top_bist.sv"
MARCH = "rtl/rgn_top_march.sv"
REGISTERS = "rtl/rgn_top_registers.sv"
SHAPING = "rtl/rgn_top_shaping.sv"
CHANNEL = "rtl/rgn_top_shaping_channel.sv"


def enable(text):
    return f"    .enable      ({text}),"


def reset_enable(text):
    return enable(text if text in ("1'b1", "1'b0") else f"{text} || !rst_n")


def swaps(path, before, variants):
    return {name: (path, [(before, after)]) for name, after in variants.items()}


# Each mutant is one file and its edits. An edit names text that must occur exactly once.
MUTANTS = {}

# partition: BIST and sweep control
CONTROL = "assign control_load = (state != RUN) || bist_start || compare2;"
MUTANTS.update(swaps(PATH_BIST, CONTROL, {
    "path_control_no_state": "assign control_load = bist_start || compare2;",
    "path_control_no_start": "assign control_load = (state != RUN) || compare2;",
    "path_control_no_compare": "assign control_load = (state != RUN) || bist_start;",
    "path_control_one": "assign control_load = 1'b1;",
    "path_control_zero": "assign control_load = 1'b0;",
    "path_control_next_state": "assign control_load = (state_next != RUN) || bist_start || compare2;",
}))

# partition: chip beat, estimate fields, symbol
MUTANTS.update(swaps(PATH_CHIP, enable("take_chip"), {
    "path_beat_one": enable("1'b1"),
    "path_beat_zero": enable("1'b0"),
    "path_beat_decide": enable("decide_chip"),
}))
MUTANTS.update(swaps(PATH_CONTEXT, enable("take_estimate"), {
    "path_estimate_one": enable("1'b1"),
    "path_estimate_zero": enable("1'b0"),
    "path_estimate_decide": enable("decide_estimate"),
}))
MUTANTS.update(swaps(TRACKER, enable("take"), {
    "path_symbol_one": enable("1'b1"),
    "path_symbol_zero": enable("1'b0"),
    "path_symbol_correct": enable("correct"),
}))

# partition: interval constants
MUTANTS.update(swaps(SEQUENCER, enable("start"), {
    "path_start_one": enable("1'b1"),
    "path_start_zero": enable("1'b0"),
    "path_start_time": enable("time_start"),
}))
MUTANTS.update(swaps(SEQUENCER, enable("started"), {
    "path_started_one": enable("1'b1"),
    "path_started_zero": enable("1'b0"),
    "path_started_start": enable("start"),
}))
MUTANTS.update(swaps(SEQUENCER, enable("started_twice"), {
    "path_started_twice_one": enable("1'b1"),
    "path_started_twice_zero": enable("1'b0"),
    "path_started_twice_started": enable("started"),
}))

# partition: tracker operand isolation
ERROR = "assign isolated_error = correct ? phase_error : '0;"
STATE = "assign isolated_state = correct ? state : '0;"
MUTANTS.update(swaps(TRACKER, ERROR, {
    "path_error_open": "assign isolated_error = phase_error;",
    "path_error_inverted": "assign isolated_error = !correct ? phase_error : '0;",
    "path_error_take": "assign isolated_error = take ? phase_error : '0;",
}))
MUTANTS.update(swaps(TRACKER, STATE, {
    "path_state_open": "assign isolated_state = state;",
    "path_state_inverted": "assign isolated_state = !correct ? state : '0;",
    "path_state_take": "assign isolated_state = take ? state : '0;",
}))

# top: antenna buffer and timebase
MUTANTS.update(swaps(ANTENNA, reset_enable("sample_valid || read_valid || fill_restart"), {
    "antenna_no_sample": reset_enable("read_valid || fill_restart"),
    "antenna_no_read": reset_enable("sample_valid || fill_restart"),
    "antenna_no_restart": reset_enable("sample_valid || read_valid"),
    "antenna_one": reset_enable("1'b1"),
    "antenna_zero": reset_enable("1'b0"),
    "antenna_accept": reset_enable("accept || read_valid || fill_restart"),
}))
MUTANTS.update(swaps(TIMEBASE, reset_enable("sample_valid"), {
    "timebase_one": reset_enable("1'b1"),
    "timebase_zero": reset_enable("1'b0"),
    "timebase_start": reset_enable("start"),
}))

# top: combiner count and its two stores
MUTANTS.update(swaps(COMBINER, reset_enable("word_valid || lookup || clear"), {
    "combiner_no_word": reset_enable("lookup || clear"),
    "combiner_no_lookup": reset_enable("word_valid || clear"),
    "combiner_no_clear": reset_enable("word_valid || lookup"),
    "combiner_one": reset_enable("1'b1"),
    "combiner_zero": reset_enable("1'b0"),
    "combiner_turn": reset_enable("turn[4] || lookup || clear"),
}))
MOVE = "assign move = clear || push || (pop && head_valid);"
MUTANTS.update(swaps(FIFO, MOVE, {
    "fifo_no_clear": "assign move = push || (pop && head_valid);",
    "fifo_no_push": "assign move = clear || (pop && head_valid);",
    "fifo_no_pop": "assign move = clear || push;",
    "fifo_pop_unqualified": "assign move = clear || push || pop;",
    "fifo_one": "assign move = 1'b1;",
    "fifo_zero": "assign move = 1'b0;",
}))

# top: configuration, BIST run and March
MUTANTS.update(swaps(CROSSING, reset_enable("config_take"), {
    "config_one": reset_enable("1'b1"),
    "config_zero": reset_enable("1'b0"),
    "config_request": reset_enable("config_request_sync"),
}))
MUTANTS.update(swaps(TOP_BIST, reset_enable("active"), {
    "run_no_begin": reset_enable("running"),
    "run_no_running": reset_enable("begin_run"),
    "run_one": reset_enable("1'b1"),
    "run_zero": reset_enable("1'b0"),
}))
BUSY = "assign busy = start || state != IDLE || check[2];"
MUTANTS.update(swaps(MARCH, BUSY, {
    "march_no_start": "assign busy = state != IDLE || check[2];",
    "march_no_state": "assign busy = start || check[2];",
    "march_no_check": "assign busy = start || state != IDLE;",
    "march_one": "assign busy = 1'b1;",
    "march_zero": "assign busy = 1'b0;",
    "march_check1": "assign busy = start || state != IDLE || check[1];",
}))

# top: fabric side settings and BIST status
MUTANTS.update(swaps(REGISTERS, reset_enable("write_cycle || hold_load"), {
    "setting_no_write": reset_enable("hold_load"),
    "setting_no_hold": reset_enable("write_cycle"),
    "setting_one": reset_enable("1'b1"),
    "setting_zero": reset_enable("1'b0"),
    "setting_written": reset_enable("config_written || hold_load"),
}))
STATUS = ("assign status_load = !core_running || bist_taken || (bist_request && bist_ack_sync) || done_rise\n"
          "                       || settle != 2'd3;")
MUTANTS.update(swaps(REGISTERS, STATUS, {
    "status_no_core": "assign status_load = bist_taken || (bist_request && bist_ack_sync) || done_rise\n"
                      "                       || settle != 2'd3;",
    "status_no_taken": "assign status_load = !core_running || (bist_request && bist_ack_sync) || done_rise\n"
                       "                       || settle != 2'd3;",
    "status_no_ack": "assign status_load = !core_running || bist_taken || done_rise\n"
                     "                       || settle != 2'd3;",
    "status_no_done": "assign status_load = !core_running || bist_taken || (bist_request && bist_ack_sync)\n"
                      "                       || settle != 2'd3;",
    "status_no_settle": "assign status_load = !core_running || bist_taken || (bist_request && bist_ack_sync) || done_rise;",
    "status_one": "assign status_load = 1'b1;",
    "status_zero": "assign status_load = 1'b0;",
    "status_written": "assign status_load = !core_running || bist_written || (bist_request && bist_ack_sync) || done_rise\n"
                      "                       || settle != 2'd3;",
}))

# top: shaping filter's final adder
RESOLVE_SUM = "assign resolve_sum = result_load ? sum_bits[28:13] : '0;"
RESOLVE_CARRY = "assign resolve_carry = result_load ? carry_bits[28:13] : '0;"
MUTANTS.update({
    "resolve_open": (CHANNEL, [(RESOLVE_SUM, "assign resolve_sum = sum_bits[28:13];"),
                               (RESOLVE_CARRY, "assign resolve_carry = carry_bits[28:13];")]),
    "resolve_inverted": (CHANNEL, [(RESOLVE_SUM, "assign resolve_sum = !result_load ? sum_bits[28:13] : '0;"),
                                   (RESOLVE_CARRY, "assign resolve_carry = !result_load ? carry_bits[28:13] : '0;")]),
    "resolve_sum_open": (CHANNEL, [(RESOLVE_SUM, "assign resolve_sum = sum_bits[28:13];")]),
    "resolve_carry_open": (CHANNEL, [(RESOLVE_CARRY, "assign resolve_carry = carry_bits[28:13];")]),
    "resolve_no_reset": (SHAPING, [("      .result_load  (result_load),", "      .result_load  (resolve_high),")]),
    "resolve_reset_only": (SHAPING, [("      .result_load  (result_load),", "      .result_load  (!rst_n),")]),
})

# change-of-value gates: the partition's ports, chip write word, estimate forwarding and words, and
# the top's March pins
PATH = "rtl/rgn_path.sv"
PORT_CHANGE = ("assign port_change = {time_start, time_chip, time_parity, cfg_enable, cfg_kp, cfg_ki, bist_start}\n"
               "                    != {time_start_q, time_chip_q, time_parity_q, cfg_enable_q, cfg_kp_q, cfg_ki_q, "
               "bist_start_q};")
WRITE_CHANGE = ("assign write_change = {beat_even_address, beat_odd_address, lane_data, beat_even_mask, beat_odd_mask}\n"
                "                     != {even_write_address, odd_write_address, write_data, even_write_mask, "
                "odd_write_mask};")
MUTANTS.update({
    "port_no_time_chip": (PATH, [(PORT_CHANGE, PORT_CHANGE.replace(" time_chip,", "").replace(" time_chip_q,", ""))]),
    "chip_write_no_change": (PATH_CHIP, [(enable("write_change || write0 || sweep_active"),
                                          enable("write0 || sweep_active"))]),
    "chip_write_no_masks": (PATH_CHIP, [(WRITE_CHANGE, WRITE_CHANGE.replace(", beat_even_mask, beat_odd_mask", "")
                                         .replace(", even_write_mask, odd_write_mask", ""))]),
    "forward_no_change": (PATH_CONTEXT, [(enable("current_forward_change || estimate3_valid || estimate4_valid "
                                                 "|| sweep_active"),
                                          enable("estimate3_valid || estimate4_valid || sweep_active"))]),
    "estimate_words_no_change": (PATH_CONTEXT, [(enable("current_words_change || stage0_estimate || stage1_estimate "
                                                        "|| stage2_estimate || sweep_active"),
                                                 enable("stage0_estimate || stage1_estimate || stage2_estimate "
                                                        "|| sweep_active"))]),
    "march_pins_busy": (MARCH, [(reset_enable("pins_change"), reset_enable("busy"))]),
})

# gates that the bench must kill, and on which the partition proofs must fail where a short search reaches
MUTANTS.update({
    "port_sweep_only": (PATH, [(enable("port_change || sweep_active || !core_rst_n"),
                                enable("sweep_active || !core_rst_n"))]),
    "chip_write_sweep_only": (PATH_CHIP, [(enable("write_change || write0 || sweep_active"),
                                           enable("sweep_active"))]),
    "chip_write_no_sweep": (PATH_CHIP, [(enable("write_change || write0 || sweep_active"),
                                         enable("write_change || write0"))]),
})

# Mutants that no test can catch, each with the reason why it changes no port in any state that
# the design can reach. The script fails if one of them is caught, since its reason is then wrong.
# Those marked "proved" are also proved equal at their module's outputs by tb_gates/prove_gates.py.
PROVED = "proved at the module's outputs"
EQUIVALENT = {
    "path_control_no_compare": f"{PROVED}; compare2 follows a MARCH read by three cycles, and MARCH "
                               "leaves through LEAVE and a 256-cycle SWEEP before RUN",
    "path_control_one": f"{PROVED}; in RUN without a start every control register loads its own value",
    "path_beat_decide": "beat_hold feeds only the chip banks' write address, data and masks, which act "
                        "only three cycles after a decided beat, and the next take is five cycles later; "
                        "a dropped beat changes only idle write pins (the partition proof with its macros "
                        "cut stayed undecided after 15 minutes)",
    "path_estimate_decide": "the held estimate fields reach only the stage 3 and 4 estimate registers, "
                            "which act only behind decide_estimate, and the current macro's write pins "
                            "while its write enable is 0 (its proof needs the cone of forward_no_change, "
                            "which stayed undecided)",
    "path_start_one": f"{PROVED}; start_chip is read only at the edge after a start",
    "path_start_time": f"{PROVED}; a start that the partition does not accept is not followed by started",
    "path_started_one": "the interval constants follow start_chip one edge late, and start_chip changes "
                        "only at a start; they differ only after a reset between a start and the next "
                        "edge (the module proof's counterexample), and the next start reloads them "
                        "before any visit reads them",
    "path_started_twice_one": "as path_started_one, one edge later",
    "path_error_open": "proved register by register in the context pipeline; corrected3 is written only in a "
                       "correction's cycle, in which the isolation passes the error anyway",
    "path_state_open": "proved register by register in the context pipeline; as path_error_open, for the "
                       "state word",
    "antenna_one": f"{PROVED}; every register of the group keeps its value unless a sample, a read or a "
                   "fill start is present",
    "timebase_one": f"{PROVED}; every load of the group is qualified by sample_valid",
    "combiner_no_clear": "word_count is 0 at every BIST end, because each interval that starts delivers "
                         "its N sum words long before the run's 5,000 cycles are over",
    "combiner_one": "the count and the lookup index keep their values without a word, a lookup or a "
                    "clear (the module proof stayed undecided after 15 minutes)",
    "fifo_no_clear": "at a BIST end the interval store is empty and the word store is empty too while "
                     "the antenna stream runs through the run, as the stream port describes it, so "
                     "the pointers stand equal and only their position differs",
    "fifo_pop_unqualified": f"{PROVED}; a pop of an empty store changes nothing",
    "fifo_one": f"{PROVED}; pointers and count keep their values without a clear, push or pop",
    "config_one": f"{PROVED}; the settings keep config_take as their own load condition inside the gate, "
                  "so a gate that always opens loads exactly what the closed gate holds",
    "config_request": f"{PROVED}; the settings keep config_take as their own load condition inside the gate, "
                      "and config_take implies config_request_sync",
    "run_one": f"{PROVED}; with no run and no start the run registers keep their values",
    "march_no_check": f"{PROVED}; check[2] follows a RUN read by three cycles, within LEAVE",
    "march_one": f"{PROVED}; in IDLE without a start nothing of the group changes",
    "march_check1": f"{PROVED}; check[1] also implies a state other than IDLE",
    "setting_one": f"{PROVED}; the settings load only in a write's data phase, the held copy only on "
                   "hold_load",
    "setting_written": f"{PROVED}; only writes that change a setting need the clock",
    "status_no_ack": "the core holds bist_ack at 1 until it sees the request fall and starts no run "
                     "while it is 1, so a request cleared at the run's done_rise instead of at the "
                     "acknowledge changes no port",
    "status_one": f"{PROVED}; every status register has its own condition",
    "status_written": f"{PROVED}; a BIST_START write that is not taken changes nothing",
    "resolve_open": f"{PROVED}; the result register loads only when result_load is 1, where the isolation "
                    "passes the sums",
    "resolve_sum_open": f"{PROVED}; as resolve_open, for the sum row",
    "resolve_carry_open": f"{PROVED}; as resolve_open, for the carry row",
    "resolve_no_reset": f"{PROVED}; while rst_n is 0 the result is held by its asynchronous reset",
    "port_no_time_chip": f"{PROVED} (the partition fed by the timebase); time_chip changes only with a "
                         "start, and time_start is a one-cycle pulse, so the port registers take time_chip "
                         "in the cycle after every rise of time_start, the only cycle in which the "
                         "sequencer reads it",
    "chip_write_no_change": f"{PROVED} (the partition, macros cut at their selected pins); write0 opens the "
                            "gate at every decided beat, and the next take is five cycles later, after the "
                            "write; the change term only loads beats that are dropped, at idle write pins",
    "chip_write_no_masks": f"{PROVED} (as chip_write_no_change); the masks change only with a new beat, "
                           "and write0 loads them for every beat that is written",
    "forward_no_change": "the current forwarding words are read only for an estimate write's own context, "
                         "in the cycles after estimate3_valid and estimate4_valid, which load them from "
                         "current_write_data once it holds that estimate; without those the change term "
                         "only follows dropped estimates and the sweep (the partition proof with its macros "
                         "cut stayed undecided after 15 minutes)",
    "estimate_words_no_change": "the three current estimate stages shift three times for every decided "
                                "estimate, which flushes the stages before estimate3_valid; without those the "
                                "change term only moves dropped estimates and the sweep's words, which reach "
                                "idle write pins (the partition proof with its macros cut stayed undecided "
                                "after 15 minutes)",
    "march_pins_busy": f"{PROVED}; the pins and compare stages settle within LEAVE and GUARD, so in IDLE "
                       "without a start nothing of the group changes",
}


def design_files():
    return json.loads((ROOT / "design.json").read_text())["files"]


def make_copy(folder, mutant):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    if mutant is None:
        return None
    path, edits = mutant
    target = folder / path
    text = target.read_text()
    for before, after in edits:
        if before == after or text.count(before) != 1:
            raise ValueError(f"{path}: the text to change is found {text.count(before)} times, not once, "
                             f"or is left as it was:\n{before}")
        text = text.replace(before, after)
    target.write_text(text)
    return path


# the module's logic as elaboration leaves it, without source positions
def elaborated(folder, path):
    module = pathlib.Path(path).stem
    files = " ".join(str(folder / name) if name.startswith("rtl/") else str(ROOT / name)
                     for name in design_files())
    libraries = "; ".join(f"read_liberty -lib {library}" for library in LIBERTY)
    dump = folder / f"{module}.il"
    script = (f"{libraries}; read_slang --ignore-assertions {files} --top {module}; "
              f"hierarchy -top {module}; proc; opt -full; opt_clean -purge; write_rtlil {dump}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"{module} does not elaborate:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    lines = dump.read_text().splitlines()
    return "\n".join(re.sub(r"\$\d+", "$", line) for line in lines
                     if not line.lstrip().startswith(("attribute", "#")))


def bench_design(folder, bench, plusargs):
    design = json.loads((ROOT / "design.json").read_text())
    design["files"] = [str(folder / name) if name.startswith("rtl/") else name for name in design["files"]]
    design["bench"] = dict(bench, plusargs=[plusargs])
    return design


def run_name(plusargs):
    return plusargs.split()[0].lstrip("+").replace("test=", "")


# runs one bench run after another and stops at the first that fails
def run_benches(folder, benches, simulator, every_run):
    failing = []
    for label, bench in benches:
        for plusargs in bench["plusargs"]:
            name = run_name(plusargs)
            out = folder / "sim" / f"{label}_{name}"
            out.mkdir(parents=True, exist_ok=True)
            design = out / "design.json"
            design.write_text(json.dumps(bench_design(folder, bench, plusargs), indent=2) + "\n")
            command = ["python3", str(ROOT / "tools/bench_runs.py"), str(design), str(out), simulator]
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
            (out / "bench.log").write_text(result.stdout + result.stderr)
            if result.returncode != 0:
                log = out / "run0.log"
                lines = log.read_text(errors="replace").splitlines() if log.exists() else []
                errors = [line for line in lines if line.startswith("ERROR")]
                failing.append((label, name, errors[0] if errors else (lines[-1] if lines else "no log")))
                if not every_run:
                    return failing
    return failing


def run(name, mutant, benches, simulator, every_run, out, reference):
    folder = out / name
    try:
        path = make_copy(folder, mutant)
        if path is not None and elaborated(folder, path) == reference[path]:
            raise ValueError(f"{path}: the mutant elaborates to the same logic as the original")
    except ValueError as error:
        return name, "error", [], str(error)
    failing = run_benches(folder, benches, simulator, every_run)
    return name, "caught" if failing else "passed", failing, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--simulator", required=True, help="four-state simulator command for tools/bench_runs.py")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--locked-only", action="store_true", help="leave out the gating tests")
    parser.add_argument("--every-run", action="store_true", help="run every run, not only up to the first failure")
    parser.add_argument("names", nargs="*", default=list(MUTANTS))
    arguments = parser.parse_args()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    unknown = [name for name in arguments.names if name not in MUTANTS]
    if unknown:
        sys.exit(f"no such mutant: {' '.join(unknown)}")

    benches = [("locked", json.loads((ROOT / "design.json").read_text())["bench"])]
    if not arguments.locked_only:
        benches.append(("gates", json.loads((HERE / "bench.json").read_text())))

    # the original modules, to refuse a mutant that changes nothing
    make_copy(out / "original", None)
    paths = sorted({MUTANTS[name][0] for name in arguments.names})
    reference = {path: elaborated(out / "original", path) for path in paths}

    jobs = [("original", None)] + [(name, MUTANTS[name]) for name in arguments.names]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(
            lambda job: run(*job, benches, arguments.simulator, arguments.every_run, out, reference), jobs))

    bad = 0
    rows = []
    for name, outcome, failing, message in results:
        caught_by = ", ".join(f"{label}:{run_name}" for label, run_name, _ in failing)
        locked = [entry for entry in failing if entry[0] == "locked"]
        if name == "original":
            good = outcome == "passed"
            verdict = "passes every run" if good else f"FAILS {caught_by}: {failing[0][2]}"
        elif outcome == "error":
            good = False
            verdict = f"ERROR {message}"
        elif outcome == "caught":
            good = name not in EQUIVALENT
            how = "killed by the locked bench" if locked else "survives the locked bench, caught"
            verdict = f"{how} ({caught_by}): {failing[0][2]}"
            if not good:
                verdict += " -- listed as equivalent, so its reason is wrong"
        elif name in EQUIVALENT:
            good = True
            verdict = f"survives, equivalent at the ports: {EQUIVALENT[name]}"
        else:
            good = False
            verdict = "SURVIVES every run"
        bad += not good
        rows.append({"mutant": name, "file": MUTANTS[name][0] if name in MUTANTS else "", "outcome": outcome,
                     "locked": bool(locked), "caught_by": caught_by, "ok": good, "verdict": verdict})
        print(f"{'ok  ' if good else 'FAIL'} {name:<28} {verdict}", flush=True)
    (out / "results.json").write_text(json.dumps(rows, indent=2) + "\n")
    killed = sum(1 for row in rows[1:] if row["locked"])
    caught = sum(1 for row in rows[1:] if row["outcome"] == "caught" and not row["locked"])
    equal = sum(1 for row in rows[1:] if row["outcome"] == "passed" and row["ok"])
    print(f"{len(rows) - 1} mutants: {killed} killed by the locked bench, {caught} caught only by the gating "
          f"tests, {equal} equivalent at the ports, {bad} not accounted for")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
