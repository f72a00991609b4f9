Sign-off of the top
===================

The whole sign-off run of ``rgn_top`` from ``make signoff`` on a clean
checkout of commit 8d37b1b (release 1.0), which rebuilt the layouts of the
closure run (commit c633271) with DEF and GDS byte for byte equal to them,
after the partition's run had passed on the same GDS, in ``func``, ``bist``
and ``shift`` at the slow, typical and fast corners. The verdict lines of each
check::

  signoff 1.6d: rgn_top-func (block, ihp-sg13g2); logs in build/signoff/rgn_top-func
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 2 s
  PASS  placement    3 of 3 items passed, 12 s
  PASS  structure    7 of 7 items passed, 14 s
  PASS  grid         7 of 7 items passed, 56 s
  PASS  antenna      1 of 1 items passed, 64 s
  PASS  crossings    11 of 11 items passed, 73 s
  PASS  equiv        6 of 6 items passed, 93 s
  PASS  bench        14 of 14 items passed, 191 s
  PASS  parasitics   3 of 3 items passed, 198 s
  PASS  electrical   28 of 28 items passed, 206 s
  PASS  corners      15 of 15 items passed, 206 s
  PASS  slack        69 of 69 items passed, 248 s
  PASS  coverage     3 of 3 items passed, 254 s
  PASS  power        4 of 4 items passed, 257 s
  PASS  macros       11 of 11 items passed, 257 s
  PASS  routing      6 of 6 items passed, 283 s
  PASS  rtl          6 of 6 items passed, 284 s
  PASS  lvs          11 of 11 items passed, 409 s
  PASS  ir           2 of 2 items passed, 419 s
  PASS  gatesim      18 of 18 items passed, 490 s
  PASS  clocks       21 of 21 items passed, 508 s
  PASS  constrained  26 of 26 items passed, 509 s
  PASS  exceptions   3 of 3 items passed, 509 s
  PASS  sdc          31 of 31 items passed, 509 s
  PASS  mutants      2 of 2 items passed, 950 s
  PASS  drc          3 of 3 items passed, 966 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rgn_top-func: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures from its report (``runs/signoff.csv`` holds those it records; each
equals the closure run's), with the first full pass (layouts of commit
3509dbd) beside them:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, as in the closure run
     - first full pass
   * - setup slack, func, slow corner
     - +0.745 ns
     - +0.317 ns
   * - hold slack, func, fast corner
     - +0.069 ns
     - +0.078 ns
   * - shift, setup and hold
     - +13.97 ns, +0.069 ns
     - +12.78 ns, +0.078 ns
   * - clock latency and skew (the top's own registers)
     - 2.337 ns, 0.241 ns
     - 2.348 ns, 0.199 ns
   * - die
     - 3,115.68 x 2,233.98 um, 6.960 mm2
     - the same
   * - power (test=workload, typical corner, partitions at their own run's figure)
     - 245.6 mW
     - 245.3 mW
   * - static IR drop of the top's grid
     - 1.000%
     - 0.928%
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 97.7%, 97.1%
     - 97.7%, 97.1%
   * - mutants, all and control
     - 96.7%, 90%
     - 96.7%, 90%

The top's setup slack rose from +0.317 to +0.745 ns. In the first pass the
worst path ran from the core reset synchronizer through a chain of repair
buffers to ``u_path1/core_rst_n``. In the closure run the same kind of path,
to ``u_path0``, has +0.747 ns, and the worst path is the read of
``u_ant_bank0`` into its read register (+0.745 ns). The placement changed
with the place density of 0.75 (record "Top global route overflow at the
spine's mouths"); the reset path's gain was not traced to one cause.

Notes the run printed: the top is timed with the partition's Liberty views,
not flat (see ``make flat-timing`` and ``make boundary-timing``); three
mutants survive (the antenna buffer's ``delayed_valid`` and the combiner's
``stored_pop`` without reset, and the timebase's ``run_ready`` term stuck at
1), each proved in ``tb/mutants.rst`` to change no output; density was not
checked by the DRC run; the partition and the SRAMs are black boxes in DRC
and LVS, the partition having passed in its own run. The combiner's lane
registers are listed as retimed, since the register-by-register RTL
comparison does not match their next states; sequential equivalence proves
them (``make equivalence``).
