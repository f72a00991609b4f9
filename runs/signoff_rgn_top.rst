Sign-off of the top
===================

The whole sign-off run of ``rgn_top`` from ``make signoff``, after the
partition's run had passed on the same GDS, in ``func``, ``bist`` and
``shift`` at the slow, typical and fast corners. The verdict lines of each
check::

  signoff 1.6d: rgn_top-func (block, ihp-sg13g2); logs in build/signoff/rgn_top-func
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 3 s
  PASS  placement    3 of 3 items passed, 12 s
  PASS  structure    7 of 7 items passed, 13 s
  PASS  grid         7 of 7 items passed, 31 s
  PASS  antenna      1 of 1 items passed, 31 s
  PASS  bench        14 of 14 items passed, 37 s
  PASS  equiv        6 of 6 items passed, 50 s
  PASS  crossings    11 of 11 items passed, 55 s
  PASS  parasitics   3 of 3 items passed, 107 s
  PASS  electrical   28 of 28 items passed, 108 s
  PASS  corners      15 of 15 items passed, 108 s
  PASS  coverage     3 of 3 items passed, 108 s
  PASS  slack        69 of 69 items passed, 108 s
  PASS  macros       11 of 11 items passed, 115 s
  PASS  rtl          6 of 6 items passed, 176 s
  PASS  gatesim      18 of 18 items passed, 182 s
  PASS  constrained  26 of 26 items passed, 212 s
  PASS  clocks       21 of 21 items passed, 212 s
  PASS  exceptions   3 of 3 items passed, 216 s
  PASS  sdc          31 of 31 items passed, 222 s
  PASS  routing      6 of 6 items passed, 225 s
  PASS  power        4 of 4 items passed, 227 s
  PASS  ir           2 of 2 items passed, 270 s
  PASS  lvs          11 of 11 items passed, 350 s
  PASS  mutants      2 of 2 items passed, 496 s
  PASS  drc          3 of 3 items passed, 925 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rgn_top-func: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures from its report (``runs/signoff.csv`` holds those it records):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow corner
     - +0.317 ns
   * - hold slack, func, fast corner
     - +0.078 ns
   * - shift, setup and hold
     - +12.78 ns, +0.078 ns
   * - clock latency and skew (the top's own registers)
     - 2.348 ns, 0.199 ns
   * - die
     - 3,115.68 x 2,233.98 um, 6.960 mm2
   * - power (test=workload, typical corner, partitions at their own run's 52.15 mW)
     - 245.3 mW
   * - static IR drop of the top's grid
     - 0.928%
   * - router violations, DRC markers
     - 0, 0
   * - coverage, lines and branches
     - 97.7%, 97.1%
   * - mutants, all and control
     - 96.7%, 90%

Notes the run printed: the top is timed with the partition's Liberty views,
not flat (see ``make flat-timing``); three mutants survive (the antenna
buffer's ``delayed_valid`` and the combiner's ``stored_pop`` without reset,
and the timebase's ``run_ready`` term stuck at 1), each proved in
``tb/mutants.rst`` to change no output; density was not checked by the DRC
run; the partition and the SRAMs are black boxes in DRC and LVS, the
partition having passed in its own run. The combiner's lane registers are
listed as retimed, since the register-by-register RTL comparison does not
match their next states; sequential equivalence proves them (``make
equivalence``).
