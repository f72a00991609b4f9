Sign-off of release 2.2's top
=============================

The whole sign-off run of ``rgn_top`` with ``signoff/rgn_top_2_2.toml`` from
``make signoff`` on a clean checkout of commit ef2deb1 (release 2.2), in
``func``, ``bist`` and ``shift`` at the slow, typical and fast corners, with
the partition's views of the same run, the area goal of 6,264,000 um2 and the
frozen check of ports, pins, pin order and outline against release 2.0's
routed DEF. The crossing table names the fabric side's new acknowledge of
the BIST result among the signals of the core's request synchronizer. The
verdict lines of each check, with the notes left out::

  signoff 1.6d: rgn_top_2_2-func (block, ihp-sg13g2); logs in build/signoff/rgn_top_2_2-func
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 2 s
  PASS  structure    7 of 7 items passed, 16 s
  PASS  grid         7 of 7 items passed, 44 s
  PASS  equiv        6 of 6 items passed, 65 s
  PASS  antenna      1 of 1 items passed, 68 s
  PASS  crossings    11 of 11 items passed, 77 s
  PASS  placement    3 of 3 items passed, 79 s
  PASS  bench        14 of 14 items passed, 112 s
  PASS  parasitics   3 of 3 items passed, 156 s
  PASS  frozen       4 of 4 items passed, 157 s
  PASS  corners      15 of 15 items passed, 158 s
  PASS  electrical   28 of 28 items passed, 158 s
  PASS  slack        69 of 69 items passed, 158 s
  PASS  coverage     3 of 3 items passed, 159 s
  PASS  macros       11 of 11 items passed, 170 s
  PASS  rtl          6 of 6 items passed, 309 s
  PASS  routing      6 of 6 items passed, 335 s
  PASS  power        4 of 4 items passed, 364 s
  PASS  constrained  26 of 26 items passed, 366 s
  PASS  clocks       21 of 21 items passed, 366 s
  PASS  exceptions   3 of 3 items passed, 366 s
  PASS  sdc          31 of 31 items passed, 366 s
  PASS  ir           2 of 2 items passed, 393 s
  PASS  gatesim      18 of 18 items passed, 398 s
  PASS  lvs          11 of 11 items passed, 447 s
  PASS  drc          3 of 3 items passed, 1120 s
  PASS  mutants      2 of 2 items passed, 1122 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles=27281 bench_sample_cycles=20 bench_bist_phase_1=2 bench_bist_cycles=5513 bench_bist_phase_2=3 bench_bist_phase_3=4 bench_bist_phase_4=0 bench_bist_phase_5=1 synth_cells=16668 die_area_um2=6.2558e+06 core_area_um2=6.2173e+06 cell_area_um2=5.4042e+05 wire_length_um=1.9522e+06 power_mw=234.65 period_ns=6.51 setup_slack_ns=0.15867 hold_slack_ns=0.088251 timed_endpoints=45930 exceptions=16 excepted_endpoints=5048 max_delays_ns=31 die_aspect=1.4062
  SIGNOFF PASS rgn_top_2_2-func: 31 passed; not applicable: rebuilt, faults, record

Of the notes: the locked testbench alone covers 98.2% of lines and 97.1% of
branches, and catches 29 of 30 mutants and 19 of 20 in control logic. The
survivors are the two that ``make mutant-proofs`` covers, the antenna
buffer's ``delayed_valid`` without reset and the timebase's ``run_ready``
term stuck at 1; the proof of the second cannot elaborate the partition's
RTL and stays listed (``mutant-proof-interval_start``).
