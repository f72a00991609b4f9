Release 2.2
===========

Release 2.2 of Cabinet-RGN is commit ef2deb1. It repairs four faults of
release 2.1 in the RTL (design review record, R10-1 to R10-4) and lays both
levels out again with release 2.1's flow, inside release 2.0's outline with
its ports, pin positions and pin order. Its layouts were built once on a
clean checkout of that commit, with ``build/`` empty, by ``make signoff`` and
then ``make handoff``, with the thread count at its default of 6.

The repairs:

* The timebase locks only when no interval is running, so a relock can no
  longer cut an interval and leave the combiner's interval queue one tag
  ahead (R10-1).
* A correction between a context's switch-on and its first visit uses weight
  zero, through one flag a context (R10-2).
* After a fabric reset the first transfer carries the reset values, and the
  BIST result is taken by an acknowledged done, so it is reported once
  (R10-3).
* BIST_EN falls at the first clock edge in reset, after the enables, so the
  macros see a quiet edge on each side of the change (R10-4).

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - layouts
     - 4 min (releases 2.0 and 2.2 side by side)
     - release 2.2's DEF and GDS equal the development build's byte for
       byte, and release 2.0's equal its record
   * - ``make signoff``, sign-off command
     - 41 min
     - SIGNOFF PASS rgn_path_2_2-func (30 passed) and SIGNOFF PASS
       rgn_top_2_2-func (31 passed), with the area goals, the frozen check
       of ports, pins, pin order and outline against release 2.0 and the
       gate-level simulation from every start at both levels (records
       "Sign-off of release 2.2's partition" and "Sign-off of release 2.2's
       top")
   * - ``make signoff``, project checks
     - 44 min
     - all passed: flat timing, the boundary comparison, the SRAM margin,
       power and IR in ``func`` and ``bist``, the IR sum, the end-fed IR, the
       stricter antenna deck (no marker at either level), equivalence and
       the gate-level BIST and reset runs, the scan check and simulation,
       capture timing, the macro clock leads, the reset's arrival, the
       floorplan, utilization (the top open as listed) and spare checks,
       release 2.1's recovered sources, the reset-hold test and the
       port-level tests with their failing cases; exit 0 after 85 minutes
   * - ``make handoff``
     - 1 min
     - the views of both levels in ``build/release_2_2/handoff``
   * - ``make chip-view-compare-2.2``
     - 8 s
     - FAIL on the top's Liberty headers, below; the partition passes
   * - ``make pictures-2.2``
     - stopped
     - the congestion maps found no rule for their global-route stage, a
       fault of the release commit's make include that a later commit
       mends; the pictures in ``runs/pictures/`` come from the development
       build, whose layouts are the same byte for byte

A first release run, of commit 3db1fde, laid out the same layouts and
stopped in the partition's sign-off run: its gate-level simulation failed
every run from every random start on the macro wrappers' new check of quiet
edges around a change of BIST_EN, which read register history that a random
start leaves meaningless before the third edge. Commit 89b6aa7 starts the
check at the third edge; synthesis drops the check, so the netlists and
layouts stayed byte for byte the same.

Figures
-------

Release 2.2's figures from this run, release 2.1's from its record.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - worst setup, slow: partition, top, flat
     - +0.170, +0.207, +0.170 ns
     - +0.145, +0.159, +0.145 ns
   * - hold, fast: partition, top, flat
     - +0.060, +0.093, +0.060 ns
     - +0.057, +0.088, +0.057 ns
   * - capture crossings, worst hold at fast
     - +0.098 ns
     - +0.091 ns
   * - macro reads, worst; reset into the enables
     - +0.700 ns; +0.710 ns
     - +0.583 ns (``u_ctx_est_prev``); +0.741 ns (``u_ctx_est_prev``,
       partition alone)
   * - reset at the partitions' pins, late at slow; spread; early at fast
     - 0.933 to 0.962 ns; 0.029 ns; 0.334 to 0.351 ns
     - 0.957 to 0.972 ns; 0.014 ns; 0.346 to 0.355 ns
   * - static IR, summed func and bist; end-fed, summed func
     - 0.193%, 0.155%; 0.366%
     - 0.222%, 0.157%; 0.381%
   * - flat clock skew, core_clk registers at slow
     - 0.176 ns
     - 0.215 ns
   * - partition views against flat timing
     - +0.007 / -0.009 ns
     - +0.001 / -0.002 ns
   * - chip power, typical, workload / bist
     - 221.72 / 138.25 mW
     - 234.65 (+5.8%) / 149.82 mW (+8.4%)
   * - partition power, workload / bist
     - 47.19 / 24.65 mW
     - 50.36 / 27.44 mW
   * - cells as placed: partition, top, all
     - 27,820, 23,081, 134,361
     - 28,772, 23,098, 138,186
   * - utilization: partition placed and routed, top's own area
     - 70.5% and 72.59%, 66.88% (listed)
     - 71.1% and 74.25%, 67.04% (listed)
   * - global route, top: route stage, after the sizing recovery
     - none, one edge
     - three to four edges, one track each in named areas
   * - coverage, locked testbench alone: partition, top
     - 97.4% and 96.8%, 98.2% and 97.0%
     - 97.5% and 96.9%, 98.2% and 97.1%
   * - mutants caught: partition, top (all; control logic)
     - 30 of 30 and 20 of 20; 29 of 30 and 19 of 20
     - 29 of 30 and 20 of 20; 29 of 30 and 19 of 20
   * - scan chains: partition, top
     - 1,023 to 1,025; 1,485 to 1,488 flops
     - 1,056 to 1,058; 1,487 to 1,490 flops
   * - spare cells: partition, top
     - 1.73%, 1.75%
     - 1.72%, 1.75%
   * - sign-off checks passed: partition, top
     - 30, 31
     - 30, 31

The global route of the top's placement stage, which only the congestion
map reads, ends with six edges over, one of them two tracks over at
(1,404.0, 1,195.2) um by the crossing of band and spine, where the flow
allows single tracks in named areas, so that stage stops and the top's
congestion map of release 2.2 was not drawn. The route stage and the
stages after it end within the named areas, and detailed routing closes
with no violation.

Power
-----

The partition draws 50.36 mW on the workload, 3.17 mW more than release
2.1's 47.19 mW, and the chip 234.65 mW (+5.8%). In ``bist`` the partition
draws 27.44 mW (+2.79 mW) and the chip 149.82 mW (+8.4%). The partition's
instances, summed by class from the sign-off command's power run of each
release on its own layouts (release 2.1's run again on its rebuilt layout,
``signoff run signoff/rgn_path_2_1.toml --only power``), mW in ``func``:

.. list-table::
   :header-rows: 1

   * - class
     - release 2.1
     - release 2.2
   * - clock tree inverters
     - 3.64
     - 5.74
   * - registers
     - 12.50
     - 13.34
   * - other logic
     - 7.79
     - 8.03
   * - macros
     - 23.27
     - 23.25

The new flags and their logic (``u_context.fresh*``) take 0.67 mW. Most of
the rise is the partition's clock tree, which the tree builder made of
larger inverters this time (290 ``sg13g2_inv_16`` and 424 ``sg13g2_inv_8``
against 105 and 150), after the 96 flags joined it without a clock gate;
the cause was not traced further. A clock gate on the flags, enabled only at
a switch-on and at the visit of a flagged context, was tried on the
development build: the partition's global route after the route stage's
repairs then ended one track over on one gcell edge at (748.8, 727.2) um,
where the partition allows none, so the trial stopped there and its power
was not measured. The rise stays open.

The chip's view
---------------

``make chip-view-compare-2.2`` compares the hand-off of release 2.2 with
release 2.0's. The partition passes: LEF, outline, pins and pin order are
equal and every Liberty arc may move on a new layout (largest 0.92 ns, the
hold arc of ``core_rst_n``). The top's LEF, DEF pins and pin order are equal,
but each of its three Liberty models fails on the header: release 2.0's
define the timing-model writer's pin attribute ``behind_joint_inputs`` and
set it on seven ``ahb_hrdata`` pins (8 and 13 to 18), and release 2.2's
neither define nor set it. Release 2.1's models have it as release 2.0's do.
The attribute is the writer's own, and its absence was not traced to the
registers' change.

Masks
-----

The layouts of release 2.2 in this run::

  d95371af90d96b2472a0e83227840bdc877806dabaa1da6c02a5542c9f2d3f02  rgn_path/final/rgn_path.gds
  218f91464fcbe07bb5fe491036637310530db577497cf895c3dea696b4d3ac54  rgn_top/final/rgn_top.gds
  1e6087f0b80bd036a2f31291096f2845e804e0e3ed70030bda9fc12f8cea8eb6  rgn_path/final/rgn_path.def
  1367b601570fd6c0aa3af9a67b8c6880cf26a9fa49b1b72a1cb513c83e22735a  rgn_top/final/rgn_top.def

Not run
-------

* ``make signoff`` does not rebuild releases 1.0 to 2.1. Release 2.1's
  layouts were rebuilt once in the development build from its recovered
  sources, and its GDS equal its record.
* The top's congestion map and the placement-stage power estimate were not
  made for release 2.2.
* The equivalence of release 2.2's routed netlists with release 2.1's is not
  run; the RTL changes on purpose.
