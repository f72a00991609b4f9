Release 2.3
===========

Release 2.3 of Cabinet-RGN is commit 9a3f728. It mends the combiner's word store
after a stop of the antenna stream and the partition's clock power, and
lays both levels out again with release 2.2's flow and one new placement
step at the top, inside release 2.0's outline with its ports, pin positions
and pin order. Its layouts were built once on a clean checkout of that
commit, with ``build/`` empty, by ``make signoff`` and then ``make
handoff``, with the thread count at its default of 6.

The changes:

* The combiner's word store keeps a word until the lookups have passed both
  of its visit indices and lets one word leave a cycle; a push into the full
  store replaces the oldest word. After a stop of the antenna stream the
  first interval of the next lock can cover visit indices of the last
  interval from before the stop; the old words at those indices no longer
  hide the new lock's sums at the following indices, and while no lookup
  takes words the store no longer overwrites entries and wraps its count
  (interface specification, Combiner and shaping; plan, Stream and sum bus
  rates).
* The partition's 96 switch-on flags load through their own clock gate, open
  only at a switch-on and at a visit while a flag is set, where release 2.2
  clocked them every cycle (Clock tree and power, below).
* At the top, a register that global placement leaves more than 400 um from
  its clock gate's group moves to the group's median before the scan chains
  are stitched (Layout, below).
* The views' ``behind_joint_inputs`` marks are checked against the
  timing-model writer itself, and the chip's view comparison accepts their
  absence where the writer sets none (The chip's view, below).

The port-level test ``relock_after_stop`` in ``tb_edges/`` (``make
edge-cases``) relocks after a stop of the antenna stream so that the new
lock's first interval starts inside the old interval's visit indices, and
checks every output that the specification does not leave free against a
scoreboard built from the partitions' sum ports, the specification's filter
taps and the canceller. On release 2.2's RTL it fails with "output of sample
344 is e4410a3c, expected e53a0b35" (1 of 80 checked outputs differ after
the relock); on release 2.3's it passes (``make edge-cases-fails`` runs it on
release 2.2's RTL). ``relock_after_long_stop`` (four stops of 24 to 36
samples, two restarts off the old grid) passes on both releases: on release
2.2 the store overflows during those stops, but no output that the test
checks shows it.

Layout
------

The top's first layout of release 2.3 (t49), with release 2.2's flow
unchanged, stopped at the route stage: after the repairs the global route
ended with 18 edges over capacity, 17 of them single tracks in named areas and one at
(590.4, 1,015.2) um in a gcell with one track, where none is allowed, and
more than the 12 that the flow allows in all. Before the repairs it ended
with 11 single tracks, 10 of them on TopMetal1 along y 720 to 756 um in the
spine's south arm, where release 2.2 had none. The nets on TopMetal1 there
were mostly clock branches. Global placement had left ``tail_data[38]`` and
``tail_data[39]`` of the chip queues of paths 2 and 3 (``u_chip_splitter``)
north of the band at y 1,338 um, 672 to 681 um from the other 38 registers
of their groups at y 578 to 760 um in the south arm: the placer weighs a
register's data nets, from the push logic north of the band and to the head
registers in the arm, and not its clock. The tree then took a branch of
each lower queue's tail clock up the arm to them, two branches of 720 and
750 um whose global routes took TopMetal1 across the arm's mouths.

``flow/rgn_top/release_2_3_global_placement.tcl``, a release step between
global placement and the stitching of the scan chains, moves every register
that lies more than 400 um from the median of its clock gate's group, and
more than five times the group's median distance, to that median;
legalization puts it into a row. On release 2.3's top it moves those four
registers and no other. At a reach of 200 um it also moved three of the
canceller's output registers, which stand beside their ports 210 um from
their group, into the antenna strip, and the route stage then stopped on one
edge at (504.0, 1,051.2) um just outside the strip's named area (t50). With
the step (t51, partition p39), the route stage's global route ends with 8
single tracks in named areas before its repairs and 3 after, and the routed-layout repairs and the
sizing recovery end with 3 each. The partition's flow is release 2.2's. The
global route of the partition's placement stage, which only the congestion
map reads, ends one track over on one edge at (223.2, 280.8) um, where the
partition allows none, so that stage stops and the partition's congestion
map of release 2.3 is not drawn; the route stage and the stages after it end
with no overflow, and detailed routing closes with no violation.

Clock tree and power
--------------------

Release 2.2's partition drew 3.17 mW more than release 2.1's on the
workload, 2.10 mW of it in a clock tree of larger inverters. The partition
of release 2.3 differs from release 2.2's only in the clock of the 96
switch-on flags (``make equivalence-rtl`` with release 2.2's RTL as the
golden: equivalent register by register, the clock gates taken as enables).
The development builds of the three releases' partitions, read from their
routed databases and clock-tree logs:

.. list-table::
   :header-rows: 1

   * - partition
     - release 2.1
     - release 2.2
     - release 2.3
   * - registers on the root clock, not behind a gate
     - 1,072
     - 1,172
     - 1,076
   * - clock-tree cells; levels
     - 685; 11
     - 840; 16
     - 744; 11
   * - ``sg13g2_inv_16`` and ``sg13g2_inv_8`` in the tree
     - 105 and 150
     - 290 and 424
     - 85 and 139
   * - register clock latency at the tree's build
     - 657 to 1,156 ps
     - 818 to 1,308 ps
     - 692 to 1,203 ps

Release 2.2 added 100 registers to the root clock, 96 of them the flags.
With them the tree builder reached the root's sinks through five more levels of larger inverters; with
the flags behind their own gate the tree has release 2.1's depth again and
fewer large inverters than release 2.1's.

The top's tree is deeper than release 2.1's as well: 18 levels in release
2.2, 16 in release 2.3 and 13 in release 2.1 (the tree logs' maximum level),
with the top's registers behind 10 to 11 tree cells in release 2.3 against 7
to 8 in release 2.1 and the partitions' clock pins behind 3 against 2. The
top's tree aims the partitions' registers at the top's own, counting each
partition's insertion delay from its view, and that delay in release 2.3's
views (0.45 to 1.36 ns over the slew index) is close to release 2.1's (0.48
to 1.23 ns), so the partitions' trees do not explain
the top's extra levels; their cause was not traced.

Power
~~~~~

The sign-off command's power runs (``make power-runs``) on each release's
layouts, typical corner, mW: release 2.3's from its release run, release
2.1's from its development build, rebuilt from its recovered sources with
the same figures as its record, and release 2.2's from its record:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
     - release 2.3
   * - partition, workload / bist
     - 47.19 / 24.65
     - 50.36 / 27.44
     - 47.35 / 24.69
   * - chip, workload / bist
     - 221.72 / 138.25
     - 234.65 / 149.82
     - 222.43 / 138.67
   * - target, workload / bist
     - 222.29 / 138.17
     - 222.29 / 138.25
     - 222.29 / 138.25

The chip draws 0.14 mW (0.06%) more than its target on the workload and
0.42 mW (0.3%) more than release 2.1 in ``bist``. Split by cause
(``make power-breakdown`` on each run), release 2.3 against release 2.1:

.. list-table::
   :header-rows: 1

   * - class
     - partition, workload
     - top, workload
     - top, bist
   * - clock tree
     - 3.64 to 3.61
     - 6.04 to 6.35
     - 5.98 to 6.26
   * - register clock pins
     - 6.15 to 6.12
     - 9.77 to 9.83
     - 10.81 to 10.83
   * - registers
     - 6.34 to 6.43
     - 11.27 to 11.28
     - 3.37 to 3.34
   * - logic
     - 7.69 to 7.82, of which the flags' unit ``u_context`` 1.39 to 1.45
     - 5.61 to 5.34
     - 3.04 to 3.01
   * - macros
     - 23.27 to 23.26
     - 0.05 to 0.05
     - 16.29 to 16.29

Most of what remains above release 2.1 is the top's clock tree, three
levels deeper (Clock tree and power, above), and, in each partition, the
flags' own logic. The attempts:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - chip, workload / bist
   * - 1, in the release
     - the 96 flags behind their own clock gate, the mend at the cause of the
       deeper partition tree
     - 222.43 / 138.67 mW
   * - 2, trial p40, not released
     - the flags' set and clear decoders and their read mux fed with a
       context only in a cycle that uses it (``fresh_set``, ``stage4_visit``,
       ``stage0_correction``), on top of attempt 1
     - 224.73 / 139.59 mW; partition 48.00 / 25.03 mW
   * - 3, trial p41, not released
     - as attempt 2 but for the clear decoder, which sees a context at every
       visit and keeps release 2.3's input
     - 226.23 / 141.02 mW; partition 48.13 / 25.20 mW

Attempt 2 is equivalent to release 2.2's partition (``make
equivalence-rtl``, with the registers free to pair) but drew more: its isolation added 117 cells to
``u_context``, which drew 0.10 mW more, and its partition tree came out with
13 levels (3.96 mW against 3.61 mW). Its partition's global route at the
route stage ended one track over on Metal4 at (208.8, 280.8) um, where the
partition allows none; the trial allowed it to reach a routed layout for the
power run only. Attempt 3, equivalent to release 2.2's partition register by
register as well, kept the clear decoder as it was: ``u_context`` still drew
0.11 mW more than release 2.3's (1.56 mW), its partition tree came out with
16 levels (4.13 mW) and the top's with 19, its partition met setup by only
+0.042 ns at the flow's final timing, and the top's route stage stopped on
one edge outside the named areas, which the trial allowed. Neither
isolation saves power in ``u_context``, and on equivalent RTL the partition's
tree came out with 11, 13 and 16 levels, a spread of 0.52 mW per partition,
larger than what the chip misses by. The top's deeper tree, the larger part
of the rest, was not attempted for this release.

The chip's view
---------------

Release 2.0's and 2.1's top Liberty models declare the timing-model writer's
pin attribute ``behind_joint_inputs`` and set it on ``ahb_hrdata[8]`` and
``ahb_hrdata[13]`` to ``[18]``; release 2.2's and 2.3's do not. The writer can
time the inputs of a gate that carry one signal as switching together, its
default, with which every view is written, or one by one, and it marks the
output pins whose timing depends on that choice. ``make joint-inputs-2.0``,
``joint-inputs-2.2`` and ``joint-inputs-2.3`` write each release's routed top
at the slow corner both ways and compare the two models pin by pin:

.. list-table::
   :header-rows: 1

   * - release
     - outputs whose timing depends on the choice
     - inputs whose checks depend on it
     - outputs that the view marks
   * - 2.0
     - 7: ``ahb_hrdata[8]``, ``[13]`` to ``[18]``
     - 28
     - the same 7
   * - 2.2
     - none
     - 54
     - none
   * - 2.3
     - none
     - 41
     - none

The writer marks outputs only, so the input pins' checks carry no mark in
any release. The register port's read multiplexer is release 2.0's; release
2.2 changed the fabric side's registers behind it (the settings hold and
the BIST result's acknowledge), synthesis mapped the read path anew, and in
releases 2.2 and 2.3 no read-data output passes a gate whose timing depends
on the choice, as their models show, so the absence of the attribute is
right for their netlists; the views' arcs are those of the
default in every release. Each view fails against the other release's
models (``make joint-inputs-fails``). ``make chip-view-compare-2.3`` takes
the declaration out of a model's header where the model's own pins agree
with it and compares the marks like any other pin attribute, which every
arc's move allows on a new layout; ``make chip-view-compare-2.3-fails``
runs its cases (a declaration without a mark, a mark without the
declaration, a mark on an input, another header change, and a mark dropped
where the comparison's reach does not allow it).

Release run
-----------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff``, sign-off command
     - 13 and 16 min (the two runs, as their last checks end)
     - SIGNOFF PASS rgn_path_2_3-func (29 passed) and SIGNOFF PASS
       rgn_top_2_3-func (30 passed), with the area goals, the frozen check
       of ports, pins, pin order and outline against release 2.0 and the
       gate-level simulation from every start at both levels; the lock check
       found no locked copy beside the release clone and was not applicable,
       and CI's lock step and function runs on the same commit passed it
   * - ``make signoff``, project checks
     - the rest of the 84 minutes
     - all passed: flat timing, the boundary comparison, the SRAM margin,
       power and IR in ``func`` and ``bist``, the IR sum, the end-fed IR, the
       stricter antenna deck (no marker at either level), equivalence and
       the gate-level BIST and reset runs, the scan check and simulation,
       capture timing, the macro clock leads, the reset's arrival, the
       floorplan, utilization (the top open as listed) and spare checks,
       release 2.2's recovered sources, the reset-hold test, the port-level
       tests with their failing cases and the top's ``behind_joint_inputs``
       marks; exit 0 after 84 minutes (5,028 s) in all, layouts included
   * - ``make handoff``, ``make handoff-2.0``
     - 38 s
     - the views of release 2.3 in ``build/release_2_3/handoff``, and release
       2.0's
   * - ``make chip-view-compare-2.3``, ``chip-view-compare-2.3-fails``
     - 1 min
     - PASS: LEF, outline, pins and pin order equal at both levels; all 1,860
       of the partition's and 3,906 of the top's arcs moved, largest 1.30 ns
       (``ahb_hrdata[17]`` from ``fabric_clk``); the seven failing cases fail
       or pass as expected
   * - ``make pictures-2.3``
     - 50 s
     - the pictures of both levels, byte for byte those committed from the
       development build

A first release run, of commit cecf675, laid out the same layouts byte for
byte and passed the same sign-off runs, and ``make signoff`` ended with exit 2
on one project check: the scan simulation's failing case, which ties a
macro's BIST_EN to the scan flop after its enable, could not be built,
because the sizing recovery had mapped the partition's reset gate on
``u_ctx_est_curr``'s enable to a nand and an inverter, which the copying
script did not follow. Commit 9a3f728 mends the script; it changes no
layout, netlist or view.

Figures
~~~~~~~

Release 2.3's figures from this run, release 2.2's from its record.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.3
   * - worst setup, slow: partition, top, flat
     - +0.145, +0.159, +0.145 ns
     - +0.162, +0.160, +0.159 ns
   * - hold, fast: partition, top, flat
     - +0.057, +0.088, +0.057 ns
     - +0.065, +0.093, +0.067 ns
   * - capture crossings, worst hold at fast
     - +0.091 ns
     - +0.094 ns
   * - macro reads, worst; reset into the enables
     - +0.583 ns; +0.741 ns
     - +0.654 ns (``u_ctx_est_prev``); +0.421 ns (``u_ctx_est_prev``,
       partition alone)
   * - reset at the partitions' pins, late at slow; spread; early at fast
     - 0.957 to 0.972 ns; 0.014 ns; 0.346 to 0.355 ns
     - 1.092 to 1.119 ns; 0.027 ns; 0.397 to 0.424 ns
   * - static IR, summed func and bist; end-fed, summed func
     - 0.222%, 0.157%; 0.381%
     - 0.229%, 0.208%; 0.378%
   * - flat clock skew, core_clk registers at slow
     - 0.215 ns
     - 0.183 ns
   * - partition views against flat timing
     - +0.001 / -0.002 ns
     - +0.018 / -0.022 ns, no miss
   * - chip power, typical, workload / bist
     - 234.65 / 149.82 mW
     - 222.43 / 138.67 mW
   * - partition power, workload / bist
     - 50.36 / 27.44 mW
     - 47.35 / 24.69 mW
   * - cells as placed: partition, top, all
     - 28,772, 23,098, 138,186
     - 28,467, 23,097, 136,965
   * - utilization: partition placed and routed, top's own area
     - 71.1% and 74.25%, 67.04% (listed)
     - 71.2% and 73.40%, 67.00% (listed)
   * - global route, top: route stage after its repairs, later stages
     - three to four edges, one track each in named areas
     - three edges each, one track each in named areas
   * - coverage, locked testbench alone: partition, top
     - 97.5% and 96.9%, 98.2% and 97.1%
     - the same
   * - mutants caught: partition, top (all; control logic)
     - 29 of 30 and 20 of 20; 29 of 30 and 19 of 20
     - the same
   * - scan chains: partition, top
     - 1,056 to 1,058; 1,487 to 1,490 flops
     - 1,056 to 1,058; 1,487 to 1,490 flops
   * - spare cells: partition, top
     - 1.72%, 1.75%
     - 1.74%, 1.75%
   * - sign-off checks passed: partition, top
     - 30, 31
     - 29, 30, the lock check not applicable (CI passed it)

Masks
~~~~~

The layouts of release 2.3 in this run::

  38b3356ff80a527f484e74a7b75a5609737a6bc2dd59d227f2c99a22b7207bde  rgn_path/final/rgn_path.gds
  5335304af37af404cf337ce92c5ee89c35eb2eff97071b4d4510a381b71be9f2  rgn_top/final/rgn_top.gds
  93ba022cddeaa85318e15d5f92f97da767a8d89ace61faa3f8ad6c597c32281b  rgn_path/final/rgn_path.def
  6c01d9589f0083d57acfab7ab73d6bbab792398a6f03ce9c8ba422eb80b5fc21  rgn_top/final/rgn_top.def

The development build's layouts and the first release run's are the same
byte for byte.


Not run
-------

* ``make signoff`` does not rebuild releases 1.0 to 2.2. Releases 2.1's and
  2.2's layouts were rebuilt in the development build from their recovered
  sources for the comparisons above.
* The equivalence of release 2.3's routed netlists with release 2.2's is not
  run; the RTL changes on purpose. The partition's RTL is equivalent to
  release 2.2's register by register.
