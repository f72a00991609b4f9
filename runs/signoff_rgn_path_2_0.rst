Sign-off of release 2.0's partition
===================================

The whole sign-off run of ``rgn_path`` with ``signoff/rgn_path_2_0.toml``
from ``make signoff`` on a clean checkout of commit b33e31a (release 2.0),
in ``func``, ``bist`` and ``shift`` at the slow, typical and fast corners,
with the area goal of 1,292,000 um2 and the frozen check of ports and pin
order against release 1.3's routed DEF. The verdict lines of each check::

  signoff 1.6d: rgn_path_2_0-func (block, ihp-sg13g2); logs in build/signoff/rgn_path_2_0-func
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 2 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 11 s
  PASS  structure    7 of 7 items passed, 29 s
  PASS  equiv        6 of 6 items passed, 85 s
  PASS  antenna      1 of 1 items passed, 145 s
  PASS  crossings    4 of 4 items passed, 178 s
  PASS  grid         7 of 7 items passed, 212 s
  PASS  macros       7 of 7 items passed, 295 s
  PASS  placement    3 of 3 items passed, 296 s
  PASS  frozen       2 of 2 items passed, 364 s
  PASS  routing      6 of 6 items passed, 514 s
  PASS  bench        12 of 12 items passed, 546 s
  PASS  coverage     3 of 3 items passed, 608 s
  PASS  lvs          10 of 10 items passed, 611 s
  PASS  parasitics   3 of 3 items passed, 672 s
  PASS  electrical   28 of 28 items passed, 673 s
  PASS  corners      15 of 15 items passed, 674 s
  PASS  slack        63 of 63 items passed, 674 s
  PASS  rtl          7 of 7 items passed, 797 s
  PASS  exceptions   3 of 3 items passed, 862 s
  PASS  clocks       15 of 15 items passed, 862 s
  PASS  constrained  26 of 26 items passed, 862 s
  PASS  sdc          29 of 29 items passed, 863 s
  PASS  power        3 of 3 items passed, 1126 s
  PASS  gatesim      18 of 18 items passed, 1139 s
  PASS  ir           2 of 2 items passed, 1243 s
  PASS  mutants      2 of 2 items passed, 1482 s
  PASS  drc          3 of 3 items passed, 1552 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rgn_path_2_0-func: 30 passed; not applicable: rebuilt, levels, faults, record
