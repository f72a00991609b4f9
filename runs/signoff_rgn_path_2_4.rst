Sign-off of release 2.4's partition
===================================

The whole sign-off run of ``rgn_path`` with ``signoff/rgn_path_2_4.toml`` from
``make signoff`` on a clean checkout of commit 4821095 (release 2.4), in
``func``, ``bist`` and ``shift`` at the slow, typical and fast corners,
with the area goal of 1,292,000 um2 and the frozen check of ports, pins, pin
order and outline against release 2.0's routed DEF. The lock check compared the project
with the locked copy beside the release clone. The verdict lines of each
check, with the notes left out and the log folder written from the project's
root::

  signoff 1.6d: rgn_path_2_4-func (block, ihp-sg13g2); logs in build/signoff/rgn_path_2_4-func
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 1 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 5 s
  PASS  structure    7 of 7 items passed, 17 s
  PASS  placement    3 of 3 items passed, 22 s
  PASS  antenna      1 of 1 items passed, 43 s
  PASS  grid         7 of 7 items passed, 55 s
  PASS  equiv        6 of 6 items passed, 58 s
  PASS  crossings    4 of 4 items passed, 107 s
  PASS  bench        12 of 12 items passed, 126 s
  PASS  frozen       4 of 4 items passed, 168 s
  PASS  routing      6 of 6 items passed, 174 s
  PASS  coverage     3 of 3 items passed, 174 s
  PASS  macros       7 of 7 items passed, 203 s
  PASS  parasitics   3 of 3 items passed, 256 s
  PASS  corners      15 of 15 items passed, 256 s
  PASS  electrical   28 of 28 items passed, 256 s
  PASS  slack        63 of 63 items passed, 256 s
  PASS  power        3 of 3 items passed, 258 s
  PASS  lvs          10 of 10 items passed, 324 s
  PASS  clocks       15 of 15 items passed, 366 s
  PASS  constrained  26 of 26 items passed, 366 s
  PASS  exceptions   3 of 3 items passed, 366 s
  PASS  sdc          29 of 29 items passed, 366 s
  PASS  ir           2 of 2 items passed, 445 s
  PASS  gatesim      18 of 18 items passed, 548 s
  PASS  rtl          7 of 7 items passed, 735 s
  PASS  mutants      2 of 2 items passed, 810 s
  PASS  drc          3 of 3 items passed, 853 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles=27281 bench_sample_cycles=20 bench_bist_phase_1=2 bench_bist_cycles=5513 bench_bist_phase_2=3 bench_bist_phase_3=4 bench_bist_phase_4=0 bench_bist_phase_5=1 synth_cells=22493 die_area_um2=1.2733e+06 core_area_um2=1.0527e+06 cell_area_um2=4.4044e+05 wire_length_um=1.6417e+06 power_mw=47.347 period_ns=6.51 setup_slack_ns=0.16183 hold_slack_ns=0.064946 timed_endpoints=22018 exceptions=8 excepted_endpoints=0
  SIGNOFF PASS rgn_path_2_4-func: 30 passed; not applicable: rebuilt, levels, faults, record

Of the notes: the locked testbench alone covers 97.5% of lines and 96.9% of
branches, and catches 29 of 30 mutants and 20 of 20 in control logic. The
survivor is the visit that clears every context's switch-on flag
(``rgn_path_context.sv``, ``stage4_context == k`` stuck at 1), which the
locked testbench never reaches; ``make edge-cases-fails`` runs that mutant
against the port-level test ``switch_on_weight`` and sees it fail. The
partition's layout is release 2.3's byte for byte.
