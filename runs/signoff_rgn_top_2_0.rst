Sign-off of release 2.0's top
=============================

The whole sign-off run of ``rgn_top`` with ``signoff/rgn_top_2_0.toml`` from
``make signoff`` on a clean checkout of commit b33e31a (release 2.0), after
the partition's run had passed on the same GDS, in ``func``, ``bist`` and
``shift`` at the slow, typical and fast corners, with the area and aspect
goals and the frozen check of ports and pin order against release 1.3's
routed DEF. The gate-level simulation's nine failing runs, all from random
start 2 on the final netlist, stand in the pending list as a tool row (record
"Top gate simulation from random start 2"), so the verdict is OPEN on that
check alone. The verdict lines of each check, each failing run's line shortened::

  signoff 1.6d: rgn_top_2_0-func (block, ihp-sg13g2); logs in build/signoff/rgn_top_2_0-func
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 2 s
  PASS  size         2 of 2 items passed, 7 s
  PASS  design       14 of 14 items passed, 9 s
  PASS  structure    7 of 7 items passed, 30 s
  PASS  equiv        6 of 6 items passed, 170 s
  PASS  crossings    11 of 11 items passed, 178 s
  PASS  grid         7 of 7 items passed, 212 s
  PASS  placement    3 of 3 items passed, 218 s
  PASS  bench        14 of 14 items passed, 240 s
  PASS  antenna      1 of 1 items passed, 284 s
  PASS  frozen       2 of 2 items passed, 327 s
  PASS  parasitics   3 of 3 items passed, 542 s
  PASS  electrical   28 of 28 items passed, 550 s
  PASS  macros       11 of 11 items passed, 555 s
  PASS  corners      15 of 15 items passed, 556 s
  PASS  slack        69 of 69 items passed, 559 s
  PASS  coverage     3 of 3 items passed, 564 s
  PASS  power        4 of 4 items passed, 585 s
  PASS  routing      6 of 6 items passed, 624 s
  PASS  rtl          6 of 6 items passed, 625 s
  PASS  exceptions   3 of 3 items passed, 912 s
  PASS  constrained  26 of 26 items passed, 913 s
  PASS  clocks       21 of 21 items passed, 913 s
  PASS  sdc          31 of 31 items passed, 914 s
  OPEN  gatesim      9 of 18 items passed, 927 s
          fail final/test=workload: fails from seed2: %Error: ... ports A and B access word 18 in the same cycle, one of them writ ...
          fail final/test=tracker: fails from seed2: %Error: ... ports A and B access word 18 in the same cycle, one of them writ ...
          fail final/test=delays: fails from seed2: %Error: ... ports A and B access word 18 in the same cycle, one of them writ ...
          fail final/test=estimates: fails from seed2: %Error: ... ports A and B access word 18 in the same cycle, one of them writ ...
          fail final/test=updates: fails from seed2: %Error: ... ports A and B access word 18 in the same cycle, one of them writ ...
          fail final/test=bist: fails from seed2: %Error: ... ports A and B access word 18 in the same cycle, one of them writ ...
          fail final/test=bist_fault,fault=u_path2.u_ctx_phase_write_a_230_5_1,u_path2.u_ctx_est_prev_write_b_250_12_1,u_: fails from seed2: %Error: ... ports A and B access word 18 in the same cycle, one of them writ ...
          fail final/test=resets: fails from seed2: %Error: ... ports A and B access word 18 in the same cycle, one of them writ ...
          fail final/test=restart,test_mode_from=9520: fails from seed2: %Error: ... ports A and B access word 18 in the same cycle, one of them writ ...
  PASS  ir           2 of 2 items passed, 952 s
  PASS  lvs          11 of 11 items passed, 1011 s
  PASS  drc          3 of 3 items passed, 1843 s
  PASS  mutants      2 of 2 items passed, 1908 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN rgn_top_2_0-func (not signed off): 30 passed; open: gatesim; not applicable: rebuilt, faults, record
