Sign-off of release 2.4's top
=============================

The whole sign-off run of ``rgn_top`` with ``signoff/rgn_top_2_4.toml`` from
``make signoff`` on a clean checkout of commit 4821095 (release 2.4), in
``func``, ``bist`` and ``shift`` at the slow, typical and fast corners,
with the area goals and the frozen check of ports, pins, pin order and
outline against release 2.0's routed DEF, the partitions read as release
2.4's hardened ``rgn_path``. The lock check compared the project
with the locked copy beside the release clone. The verdict lines of each
check, with the notes left out and the log folder written from the project's
root::

  signoff 1.6d: rgn_top_2_4-func (block, ihp-sg13g2); logs in build/signoff/rgn_top_2_4-func
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 4 s
  PASS  structure    7 of 7 items passed, 18 s
  PASS  antenna      1 of 1 items passed, 38 s
  PASS  grid         7 of 7 items passed, 51 s
  PASS  placement    3 of 3 items passed, 52 s
  PASS  bench        14 of 14 items passed, 81 s
  PASS  crossings    11 of 11 items passed, 91 s
  PASS  equiv        6 of 6 items passed, 114 s
  PASS  frozen       4 of 4 items passed, 133 s
  PASS  macros       11 of 11 items passed, 216 s
  PASS  parasitics   3 of 3 items passed, 286 s
  PASS  corners      15 of 15 items passed, 289 s
  PASS  electrical   28 of 28 items passed, 289 s
  PASS  slack        69 of 69 items passed, 293 s
  PASS  coverage     3 of 3 items passed, 293 s
  PASS  routing      6 of 6 items passed, 302 s
  PASS  power        4 of 4 items passed, 406 s
  PASS  lvs          11 of 11 items passed, 420 s
  PASS  ir           2 of 2 items passed, 457 s
  PASS  rtl          6 of 6 items passed, 458 s
  PASS  exceptions   3 of 3 items passed, 477 s
  PASS  constrained  26 of 26 items passed, 477 s
  PASS  clocks       21 of 21 items passed, 477 s
  PASS  sdc          31 of 31 items passed, 478 s
  PASS  gatesim      18 of 18 items passed, 478 s
  PASS  mutants      2 of 2 items passed, 1075 s
  PASS  drc          3 of 3 items passed, 1117 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles=27281 bench_sample_cycles=20 bench_bist_phase_1=2 bench_bist_cycles=5513 bench_bist_phase_2=3 bench_bist_phase_3=4 bench_bist_phase_4=0 bench_bist_phase_5=1 synth_cells=16785 die_area_um2=6.2558e+06 core_area_um2=6.2173e+06 cell_area_um2=5.3996e+05 wire_length_um=1.8935e+06 power_mw=222.18 period_ns=6.51 setup_slack_ns=0.20165 hold_slack_ns=0.080093 timed_endpoints=45930 exceptions=16 excepted_endpoints=5048 max_delays_ns=31 die_aspect=1.4062
  SIGNOFF PASS rgn_top_2_4-func: 31 passed; not applicable: rebuilt, faults, record

Of the notes: the locked testbench alone covers 98.2% of lines and 97.1% of
branches, and catches 29 of 30 mutants and 19 of 20 in control logic. The
survivors are the antenna buffer's ``delayed_valid`` without reset and the
timebase's ``run_ready`` term stuck at 1 (``tb/mutants.rst``, whose locked
text still names three).
