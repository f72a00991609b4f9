Sign-off of the partition
=========================

The whole sign-off run of ``rgn_path`` from ``make signoff`` on a clean
checkout of commit 8d37b1b (release 1.0), which rebuilt the layouts of the
closure run (commit c633271) with DEF and GDS byte for byte equal to them, in
``func``, ``bist`` and ``shift`` at the slow, typical and fast corners. The
verdict lines of each check::

  signoff 1.6d: rgn_path-func (block, ihp-sg13g2); logs in build/signoff/rgn_path-func
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 5 s
  PASS  structure    7 of 7 items passed, 12 s
  PASS  equiv        6 of 6 items passed, 29 s
  PASS  crossings    4 of 4 items passed, 59 s
  PASS  placement    3 of 3 items passed, 78 s
  PASS  antenna      1 of 1 items passed, 99 s
  PASS  bench        12 of 12 items passed, 102 s
  PASS  parasitics   3 of 3 items passed, 112 s
  PASS  corners      15 of 15 items passed, 116 s
  PASS  electrical   28 of 28 items passed, 117 s
  PASS  grid         7 of 7 items passed, 120 s
  PASS  slack        63 of 63 items passed, 124 s
  PASS  coverage     3 of 3 items passed, 131 s
  PASS  routing      6 of 6 items passed, 198 s
  PASS  lvs          10 of 10 items passed, 241 s
  PASS  macros       7 of 7 items passed, 256 s
  PASS  power        3 of 3 items passed, 256 s
  PASS  ir           2 of 2 items passed, 358 s
  PASS  constrained  26 of 26 items passed, 379 s
  PASS  clocks       15 of 15 items passed, 379 s
  PASS  exceptions   3 of 3 items passed, 379 s
  PASS  sdc          29 of 29 items passed, 380 s
  PASS  rtl          7 of 7 items passed, 396 s
  PASS  gatesim      18 of 18 items passed, 564 s
  PASS  mutants      2 of 2 items passed, 660 s
  PASS  drc          3 of 3 items passed, 708 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rgn_path-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures from its report (``runs/signoff.csv`` holds those it records; each
equals the closure run's), with the first full pass (layouts of commit
3509dbd) beside them:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, as in the closure run
     - first full pass
   * - setup slack, func, slow corner
     - +0.411 ns
     - +0.484 ns
   * - hold slack, func, fast corner
     - +0.065 ns
     - +0.054 ns
   * - shift, setup and hold
     - +20.35 ns, +0.065 ns
     - +20.16 ns, +0.054 ns
   * - clock latency and skew
     - 1.333 ns, 0.212 ns
     - 1.209 ns, 0.139 ns
   * - utilization
     - 63.5% (418,829 um2 of cells, 26,531 placed cells)
     - 63.1% (412,645 um2, 26,102 cells)
   * - power (test=workload, typical corner)
     - 52.42 mW
     - 52.15 mW
   * - static IR drop
     - 0.196%
     - 0.183%
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 97.3%, 96.8%
     - 97.3%, 96.8%
   * - mutants, all and control
     - 100%, 100%
     - 100%, 100%

The partition's setup slack moved from +0.484 to +0.411 ns because its ECO
stage now repairs on parasitics extracted as sign-off extracts them (record
"Flow timing against sign-off"), and test mode now holds the macros idle
through gates on their BIST pins. The flow's own final report read +0.410 ns
on the same layout.

Notes the run printed: the equivalence and RTL checks compare with
``scan_en`` at 0 and leave the scan outputs out, gate-level simulation
counts no glitch power, and the SRAM macros are black boxes in LVS.
