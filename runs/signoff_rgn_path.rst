Sign-off of the partition
=========================

The whole sign-off run of ``rgn_path`` from ``make signoff`` on the frozen
RTL and the first full layout pass, in ``func``, ``bist`` and ``shift`` at
the slow, typical and fast corners. The verdict lines of each check::

  signoff 1.6d: rgn_path-func (block, ihp-sg13g2); logs in build/signoff/rgn_path-func
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 4 s
  PASS  structure    7 of 7 items passed, 12 s
  PASS  placement    3 of 3 items passed, 13 s
  PASS  grid         7 of 7 items passed, 21 s
  PASS  bench        12 of 12 items passed, 29 s
  PASS  antenna      1 of 1 items passed, 29 s
  PASS  macros       7 of 7 items passed, 37 s
  PASS  crossings    4 of 4 items passed, 40 s
  PASS  equiv        6 of 6 items passed, 67 s
  PASS  parasitics   3 of 3 items passed, 69 s
  PASS  corners      15 of 15 items passed, 69 s
  PASS  electrical   28 of 28 items passed, 69 s
  PASS  slack        63 of 63 items passed, 69 s
  PASS  coverage     3 of 3 items passed, 71 s
  PASS  constrained  26 of 26 items passed, 122 s
  PASS  exceptions   3 of 3 items passed, 122 s
  PASS  clocks       15 of 15 items passed, 122 s
  PASS  sdc          29 of 29 items passed, 123 s
  PASS  routing      6 of 6 items passed, 148 s
  PASS  gatesim      18 of 18 items passed, 206 s
  PASS  power        3 of 3 items passed, 224 s
  PASS  lvs          10 of 10 items passed, 241 s
  PASS  ir           2 of 2 items passed, 301 s
  PASS  mutants      2 of 2 items passed, 356 s
  PASS  rtl          7 of 7 items passed, 456 s
  PASS  drc          3 of 3 items passed, 560 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rgn_path-func: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Figures from its report (``runs/signoff.csv`` holds those it records):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow corner
     - +0.484 ns
   * - hold slack, func, fast corner
     - +0.054 ns
   * - shift, setup and hold
     - +20.16 ns, +0.054 ns
   * - clock latency and skew
     - 1.209 ns, 0.139 ns
   * - utilization
     - 63.1% (412,645 um2 of cells, 26,102 placed cells)
   * - power (test=workload, typical corner)
     - 52.15 mW
   * - static IR drop
     - 0.183%
   * - router violations, DRC markers
     - 0, 0
   * - coverage, lines and branches
     - 97.3%, 96.8%
   * - mutants, all and control
     - 100%, 100%

Notes the run printed: the equivalence and RTL checks compare with
``scan_en`` at 0 and leave the scan outputs out, gate-level simulation
counts no glitch power, and the SRAM macros are black boxes in LVS.
