Sign-off of release 2.3's top
=============================

The whole sign-off run of ``rgn_top`` with ``signoff/rgn_top_2_3.toml`` from
``make signoff`` on a clean checkout of commit 9a3f728 (release 2.3), in
``func``, ``bist`` and ``shift`` at the slow, typical and fast corners, with
the area goals and the frozen check of ports, pins, pin order and outline
against release 2.0's routed DEF, the partitions read as release 2.3's
hardened ``rgn_path``. The verdict lines of each check, with the notes left
out, and the lock check's reason shortened::

  signoff 1.6d: rgn_top_2_3-func (block, ihp-sg13g2); logs in build/signoff/rgn_top_2_3-func
  N/A   lock         (no locked copy beside the release clone; the reason text is left out)
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 3 s
  PASS  structure    7 of 7 items passed, 23 s
  PASS  placement    3 of 3 items passed, 42 s
  PASS  antenna      1 of 1 items passed, 42 s
  PASS  grid         7 of 7 items passed, 47 s
  PASS  bench        14 of 14 items passed, 63 s
  PASS  equiv        6 of 6 items passed, 81 s
  PASS  crossings    11 of 11 items passed, 101 s
  PASS  frozen       4 of 4 items passed, 114 s
  PASS  parasitics   3 of 3 items passed, 163 s
  PASS  corners      15 of 15 items passed, 164 s
  PASS  electrical   28 of 28 items passed, 164 s
  PASS  macros       11 of 11 items passed, 164 s
  PASS  slack        69 of 69 items passed, 166 s
  PASS  coverage     3 of 3 items passed, 255 s
  PASS  routing      6 of 6 items passed, 289 s
  PASS  clocks       21 of 21 items passed, 383 s
  PASS  constrained  26 of 26 items passed, 383 s
  PASS  exceptions   3 of 3 items passed, 383 s
  PASS  sdc          31 of 31 items passed, 384 s
  PASS  power        4 of 4 items passed, 404 s
  PASS  lvs          11 of 11 items passed, 411 s
  PASS  rtl          6 of 6 items passed, 421 s
  PASS  gatesim      18 of 18 items passed, 462 s
  PASS  ir           2 of 2 items passed, 499 s
  PASS  drc          3 of 3 items passed, 944 s
  PASS  mutants      2 of 2 items passed, 982 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles=27281 bench_sample_cycles=20 bench_bist_phase_1=2 bench_bist_cycles=5513 bench_bist_phase_2=3 bench_bist_phase_3=4 bench_bist_phase_4=0 bench_bist_phase_5=1 synth_cells=16785 die_area_um2=6.2558e+06 core_area_um2=6.2173e+06 cell_area_um2=5.3993e+05 wire_length_um=1.9014e+06 power_mw=222.43 period_ns=6.51 setup_slack_ns=0.15968 hold_slack_ns=0.092713 timed_endpoints=45930 exceptions=16 excepted_endpoints=5048 max_delays_ns=31 die_aspect=1.4062
  SIGNOFF PASS rgn_top_2_3-func: 30 passed; not applicable: lock, rebuilt, faults, record

Of the notes: the locked testbench alone covers 98.2% of lines and 97.1% of
branches, and catches 29 of 30 mutants and 19 of 20 in control logic. The
survivors are the antenna buffer's ``delayed_valid`` without reset and the
timebase's ``run_ready`` term stuck at 1 (``tb/mutants.rst``). The lock check
compared nothing in the release clone; CI's lock step and function runs on
the same commit passed it.
