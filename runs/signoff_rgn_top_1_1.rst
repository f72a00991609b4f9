Sign-off of the top, release 1.1
================================

The verdict lines of ``signoff run signoff/rgn_top_1_1.toml`` in the release
1.1 run (``make signoff`` on a clean checkout of commit c4a9cf2), in the order
in which the checks ended. The notes are in ``build/signoff/rgn_top_1_1-func/report.json``.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 3 s
  PASS  structure    7 of 7 items passed, 15 s
  PASS  placement    3 of 3 items passed, 16 s
  PASS  grid         7 of 7 items passed, 28 s
  PASS  antenna      1 of 1 items passed, 38 s
  PASS  bench        14 of 14 items passed, 43 s
  PASS  crossings    11 of 11 items passed, 69 s
  PASS  equiv        6 of 6 items passed, 71 s
  PASS  frozen       7 of 7 items passed, 116 s
          note: clock_tree: frozen.except allows 56 changes
  PASS  parasitics   3 of 3 items passed, 120 s
  PASS  corners      15 of 15 items passed, 140 s
  PASS  electrical   28 of 28 items passed, 142 s
  PASS  slack        69 of 69 items passed, 147 s
  PASS  coverage     3 of 3 items passed, 159 s
  PASS  macros       11 of 11 items passed, 213 s
  PASS  rtl          6 of 6 items passed, 270 s
  PASS  routing      6 of 6 items passed, 301 s
  PASS  power        4 of 4 items passed, 318 s
  PASS  constrained  26 of 26 items passed, 324 s
  PASS  gatesim      18 of 18 items passed, 324 s
  PASS  clocks       21 of 21 items passed, 324 s
  PASS  exceptions   3 of 3 items passed, 324 s
  PASS  sdc          31 of 31 items passed, 324 s
  PASS  lvs          11 of 11 items passed, 418 s
  PASS  ir           2 of 2 items passed, 444 s
  PASS  mutants      2 of 2 items passed, 902 s
  PASS  drc          3 of 3 items passed, 966 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rgn_top_1_1-func: 31 passed; not applicable: rebuilt, faults, record
