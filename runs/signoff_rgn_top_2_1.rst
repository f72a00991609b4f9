Sign-off of release 2.1's top
=============================

The whole sign-off run of ``rgn_top`` with ``signoff/rgn_top_2_1.toml`` from
``make signoff`` on a clean checkout of commit 220d5ca (release 2.1), in
``func``, ``bist`` and ``shift`` at the slow, typical and fast corners, with
the partition's views of the same run, the area goal of 6,264,000 um2 and
the frozen check of ports, pins, pin order and outline against release 2.0's
routed DEF. The gate-level simulation, which release 2.0 left open as a tool
row, passed from every start. The verdict lines of each check, with the notes
left out::

  signoff 1.6d: rgn_top_2_1-func (block, ihp-sg13g2); logs in build/signoff/rgn_top_2_1-func
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 2 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 7 s
  PASS  structure    7 of 7 items passed, 37 s
  PASS  antenna      1 of 1 items passed, 98 s
  PASS  placement    3 of 3 items passed, 134 s
  PASS  crossings    11 of 11 items passed, 161 s
  PASS  grid         7 of 7 items passed, 209 s
  PASS  equiv        6 of 6 items passed, 212 s
  PASS  bench        14 of 14 items passed, 218 s
  PASS  parasitics   3 of 3 items passed, 261 s
  PASS  electrical   28 of 28 items passed, 263 s
  PASS  frozen       4 of 4 items passed, 265 s
  PASS  corners      15 of 15 items passed, 265 s
  PASS  slack        69 of 69 items passed, 347 s
  PASS  coverage     3 of 3 items passed, 626 s
  PASS  routing      6 of 6 items passed, 678 s
  PASS  rtl          6 of 6 items passed, 679 s
  PASS  exceptions   3 of 3 items passed, 685 s
  PASS  clocks       21 of 21 items passed, 686 s
  PASS  constrained  26 of 26 items passed, 686 s
  PASS  sdc          31 of 31 items passed, 687 s
  PASS  macros       11 of 11 items passed, 719 s
  PASS  power        4 of 4 items passed, 806 s
  PASS  gatesim      18 of 18 items passed, 853 s
  PASS  ir           2 of 2 items passed, 880 s
  PASS  lvs          11 of 11 items passed, 1017 s
  PASS  mutants      2 of 2 items passed, 2019 s
  PASS  drc          3 of 3 items passed, 2078 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles=27281 bench_sample_cycles=20 bench_bist_phase_1=2 bench_bist_cycles=5513 bench_bist_phase_2=3 bench_bist_phase_3=4 bench_bist_phase_4=0 bench_bist_phase_5=1 synth_cells=16640 die_area_um2=6.2558e+06 core_area_um2=6.2173e+06 cell_area_um2=5.3864e+05 wire_length_um=1.9446e+06 power_mw=221.72 period_ns=6.51 setup_slack_ns=0.2067 hold_slack_ns=0.09294 timed_endpoints=45858 exceptions=16 excepted_endpoints=5026 max_delays_ns=31 die_aspect=1.4062
  SIGNOFF PASS rgn_top_2_1-func: 31 passed; not applicable: rebuilt, faults, record
