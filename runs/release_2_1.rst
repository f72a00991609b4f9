Release 2.1
===========

Release 2.1 of Cabinet-RGN is commit 220d5ca. It is release 2.0 in the same
compact outline with the partition's macros held off while its reset is low
and a planned reset distribution at the top (records "Reset into the
partitions" and "Equivalence of release 2.1's partition with release
2.0's"). Its layouts were built once on a clean checkout of that commit, with
``build/`` empty, by ``make signoff`` and then ``make handoff``, with the
thread count at its default of 6.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make signoff``, layouts
     - releases 2.0 and 2.1 laid out in 9 and about 10 minutes; release 2.1's
       DEFs equal the development build's of commit 796d2e4 but for the two
       fill cells, and release 2.0's equal its record
   * - ``make signoff``, sign-off command
     - SIGNOFF PASS rgn_path_2_1-func (30 passed) and SIGNOFF PASS
       rgn_top_2_1-func (31 passed), the area goals, the frozen check of
       ports, pins, pin order and outline against release 2.0 and the top's
       gate-level simulation from every start among them (records "Sign-off
       of release 2.1's partition" and "Sign-off of release 2.1's top")
   * - ``make signoff``, project checks
     - flat timing, the boundary comparison, the SRAM margin, power and IR
       in ``func`` and ``bist``, the IR sum and the end-fed IR passed; at
       03:10 UTC, 124 minutes into the run, the stricter antenna deck was
       running and the checks after it had not started, so this record
       holds no exit status and no ``make handoff`` result

The checks still to come passed in trial runs on the same layouts, byte for
byte, before the release commit: equivalence and the gate-level BIST and
reset runs, scan check and simulation, capture timing, macro leads, the
reset's arrival, the floorplan, utilization and spare checks, and the
reset-hold test. The trial of the stricter antenna deck on release 2.1 was
not run.

First release run
-----------------

A first run of ``make signoff`` on a clean checkout of commit 1608f69 laid
out the same levels, but for two fill cells, and the sign-off command found
one DRC marker in the partition, rule pSD.k (minimum pSD area of 0.25 um2)
at (935.76, 570.78) um. A single-site fill cell stood alone in the row above
the pair, between the pair's halo and the blockage east of it, and another
below it. The partition ended SIGNOFF FAIL with 29 checks passed, and the
top's LVS check then refused the partition as unproven (the top's other 26
checks run by then passed, gate-level simulation from every start
included). The run was stopped there. Commit 220d5ca takes out, after fill,
any fill cell that touches no other cell in its row; only those two cells
change, and the partition's abstract stays byte for byte the same.

Figures
-------

Release 2.1's figures from this run, release 2.0's from its record.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - worst setup, slow: partition, top, flat
     - +0.170, +0.121, +0.121 ns
     - +0.170, +0.207, +0.170 ns
   * - hold, fast: partition, top, flat
     - +0.055, +0.050, +0.055 ns
     - +0.060, +0.093, +0.060 ns
   * - capture crossings, worst hold at fast
     - +0.089 ns
     - +0.098 ns
   * - macro reads, worst; reset into the enables
     - +0.735 ns; none
     - +0.700 ns (``u_ctx_est_prev``); +0.710 ns (``u_chip_even``, partition alone)
   * - reset at the partitions' pins, late at slow; spread
     - 2.413 to 3.113 ns (miss); 0.700 ns
     - 0.933 to 0.962 ns; 0.029 ns
   * - static IR, summed func and bist; top fed at its straps' ends
     - 0.214%, 0.184%; 0.476%
     - 0.193%, 0.155%; 0.469%
   * - flat clock skew, core_clk registers at slow
     - 0.263 ns
     - 0.176 ns
   * - partition views against flat timing
     - +0.016 / -0.016 ns
     - +0.007 / -0.009 ns
   * - chip power, typical, workload / bist
     - 220.09 / 136.80 mW
     - 221.72 (+0.74%) / 138.25 mW (+1.06%, over the 1% allowed)
   * - partition power, workload / bist
     - 46.84 / 24.30 mW
     - 47.19 / 24.65 mW
   * - cells as placed: partition, top, all
     - 27,727, 23,165, 134,073
     - 27,820, 23,081, 134,361
   * - utilization: partition, top's own area
     - 72.35%, 66.94%
     - 72.59%, 66.88% (listed)
   * - coverage, locked testbench alone: partition, top
     - 97.4% and 96.8%, 98.2% and 97.0%
     - the same
   * - mutants caught: partition, top (all; control logic)
     - 30 of 30 and 20 of 20; 29 of 30 and 18 of 20
     - 30 of 30 and 20 of 20; 29 of 30 and 19 of 20
   * - sign-off checks passed: partition, top
     - 30, 30 and gatesim open
     - 30, 31

Power by class, chip, mW, from ``make power-breakdowns`` on this run's power
runs against release 2.0's record (four partition copies and the top):

.. list-table::
   :header-rows: 1

   * - class
     - func 2.0
     - func 2.1
     - bist 2.0
     - bist 2.1
   * - clock tree buffers and inverters
     - 19.27
     - 20.58
     - 18.96
     - 20.11
   * - register clock pins
     - 34.07
     - 34.37
     - 36.76
     - 37.09
   * - clock gates
     - 0.57
     - 0.57
     - 0.51
     - 0.52
   * - registers, other internal
     - 30.00
     - 30.03
     - 6.92
     - 6.92
   * - registers, output nets
     - 6.86
     - 6.62
     - 1.03
     - 1.05
   * - total
     - 220.09
     - 221.72
     - 136.80
     - 138.25

The macros' power is the same to 0.01 mW in each class, and no logic unit
moves by more than 0.2 mW. The rise is the clock trees', which the new
layouts built with more buffers; it was not traced tree by tree, and no
attempt to bring ``bist`` back within 1% was made.

Masks
-----

The layouts of release 2.1 in this run::

  d326381975e1f77e3b6b35e8125979255e9f185cf1288859199a64b603a7ea89  rgn_path/final/rgn_path.gds
  a018b4be017ea723b681b9767e550424052d24610f08778ec13cca8e6897123b  rgn_top/final/rgn_top.gds
  30761a16c3da38dc3ff0d332232a8b7171d745fce70d2ac85f133c22bfe076d9  rgn_path/final/rgn_path.def
  4adbfb9bf7cdfceac8d8dc9f29e7fb3d0f2b8d24aec05c0c606fc6d6edb8c8af  rgn_top/final/rgn_top.def

Release 2.0's layouts, rebuilt in the same run from their own sources, equal
its record's SHA-256 (``make release-2.0-identical``).

Not run
-------

* ``make signoff`` does not rebuild releases 1.0 to 1.3. Release 2.0's
  sources, which release 1.3 shares, rebuilt release 2.0 byte for byte.
* The direct equivalence with release 2.0's routed partition is not part of
  ``make signoff``; it stays undecided (record "Equivalence of release 2.1's
  partition with release 2.0's").
* The placement-stage power estimate (R9-6) was not run again.

