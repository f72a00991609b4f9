Sign-off of the partition, release 1.1
======================================

The verdict lines of ``signoff run signoff/rgn_path_1_1.toml`` in the release
1.1 run (``make signoff`` on a clean checkout of commit c4a9cf2), in the order
in which the checks ended. The notes are in ``build/signoff/rgn_path_1_1-func/report.json``.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 4 s
  PASS  structure    7 of 7 items passed, 13 s
  PASS  equiv        6 of 6 items passed, 26 s
  PASS  antenna      1 of 1 items passed, 28 s
  PASS  placement    3 of 3 items passed, 30 s
  PASS  grid         7 of 7 items passed, 48 s
  PASS  crossings    4 of 4 items passed, 57 s
  PASS  bench        12 of 12 items passed, 86 s
  PASS  parasitics   3 of 3 items passed, 107 s
  PASS  macros       7 of 7 items passed, 112 s
  PASS  corners      15 of 15 items passed, 114 s
  PASS  slack        63 of 63 items passed, 115 s
  PASS  electrical   28 of 28 items passed, 115 s
  PASS  frozen       8 of 8 items passed, 129 s
          note: logic: frozen.except allows 31 changes
          note: clock_tree: frozen.except allows 62 changes
  PASS  coverage     3 of 3 items passed, 135 s
  PASS  routing      6 of 6 items passed, 207 s
  PASS  constrained  26 of 26 items passed, 270 s
  PASS  clocks       15 of 15 items passed, 270 s
  PASS  exceptions   3 of 3 items passed, 270 s
  PASS  sdc          29 of 29 items passed, 272 s
  PASS  lvs          10 of 10 items passed, 295 s
  PASS  power        3 of 3 items passed, 399 s
  PASS  rtl          7 of 7 items passed, 420 s
  PASS  gatesim      18 of 18 items passed, 486 s
  PASS  ir           2 of 2 items passed, 494 s
  PASS  mutants      2 of 2 items passed, 596 s
  PASS  drc          3 of 3 items passed, 618 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rgn_path_1_1-func: 30 passed; not applicable: rebuilt, levels, faults, record
