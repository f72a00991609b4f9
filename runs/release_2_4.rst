Release 2.4
===========

Release 2.4 of Cabinet-RGN is commit 4821095. It is release 2.3's RTL and
flow with one change: the top's clock tree aims each partition's registers
0.24 ns after the top's own, where release 2.0's setting, kept to release 2.3,
was 0.12 ns (``flow/rgn_top/release_2_4.tcl``, ``flow/release_2_4/tree.tcl``).
Both levels were built once on a clean checkout of that commit, with
``build/`` empty, by ``make signoff`` and then ``make handoff``, with the
thread count at its default of 6. The partition's layout is release 2.3's
byte for byte; the top keeps release 2.3's floorplan, placement and repairs
before the tree, and is laid out anew from its tree stage.

Later commits add the trace (``make tree-trace``), the trials (``make
tree-trial-2.4``) and documents; none of them enters the release's layouts or
CI.

Where the top's power went
--------------------------

Release 2.3's record put most of the chip's excess over release 2.1 in the
top's clock tree and did not trace it. The sign-off command's power runs write
each instance's power (``power/instances.tsv``). Joined to each tree's
structure at its tree stage (``scripts/clock_network.tcl``, which names for
every tree cell the clock gate before it, if any), they split the top's tree
at the typical corner as follows (``scripts/tree_estimate.py --split``, with
the tree stages of ``make tree-trace`` below: r21, r23 and r23_offset0.24,
which is release 2.4's tree stage cell for cell), in mW; the columns are
release 2.1's development build, rebuilt from its recovered sources, release
2.3's release layout and release 2.4's release layout:

.. list-table::
   :header-rows: 1

   * - part of the top's tree
     - 2.1, workload / bist
     - 2.3, workload / bist
     - 2.4, workload / bist
   * - trunk: cells before any clock gate, at the full clock rate
     - 2.553 / 2.553
     - 2.784 / 2.784
     - 2.549 / 2.549
   * - the clock gates
     - 0.180 / 0.163
     - 0.188 / 0.173
     - 0.189 / 0.172
   * - the branches behind the gates
     - 3.353 / 3.290
     - 3.430 / 3.348
     - 3.431 / 3.356

Of release 2.3's +0.317 mW on the workload, +0.231 mW is the trunk; the
branches behind the gates add +0.077 mW, +0.069 mW of it in the two
branches of the shaping filter's delay lines (1,800 registers, enabled in
both modes), whose registers release 2.3's placement spread wider (one group
over 1,289 by 680 um against 1,128 by 291 um). The trunk carries 26
``sg13g2_buf_16`` and 36 ``sg13g2_buf_8`` in release 2.3 against 22 and 26
in release 2.1, and reaches the clock gates two to three cells further down:
from the core clock's mux to the gate of the shaping filter's ring, three
``sg13g2_buf_16`` in release 2.1, arriving at 1.529 ns at slow at the tree
stage, and five cells in release 2.3, arriving at 1.638 ns. The top's
registers arrive 0.08 ns later after the mux than in release 2.1, the
partitions' clock pins 0.02 ns later.

Sinks and targets
~~~~~~~~~~~~~~~~~

What the tree builder balances changed little between the releases:

* Sinks: 5,963 in release 2.1, 5,971 in releases 2.2 and 2.3 (8 registers
  more); 346 and 348 registers on the root clock; 59 and 60 clock gates. The
  leaves, clusters of up to 8 sinks within 60 um, number 1,075 in release
  2.1 and 1,131 in release 2.3, the registers being more spread.
* Targets: the macros' clock pins are asked for 0.30 ns of lead in every
  release. Each partition's clock pin carries the partition's insertion delay
  from its view plus release 2.0's offset of 0.12 ns. The views' insertion
  delay at the slews that the top drives (0.06 to 0.09 ns) is within 0.03 ns
  between the releases, and rises more with slew in release 2.3's (1.364 ns
  at the slew limit against 1.233 ns); its clock pin loads the top's tree with
  0.134 pF against 0.098 pF, because the partition's tree now splits right at
  the pin into an ``sg13g2_inv_16`` and an ``sg13g2_inv_8`` where release 2.1's
  had one ``sg13g2_inv_16``.

Runs of the tree stage
~~~~~~~~~~~~~~~~~~~~~~

``make tree-trace`` runs the top's tree stage (release 2.3's, which is
release 2.1's) again on the placed tops of releases 2.1 and 2.3, with either
release's partition views, with one part of the partition's clock pin taken
from the other release's view, and with the partitions' pins aimed at other
offsets; each tree is priced by ``scripts/clock_network.tcl`` and weighed
with the gates' activity of release 2.3's power runs
(``scripts/tree_estimate.py``, which gives release 2.3's own tree its
measured 6.402 and 6.304 mW). Levels count from the core clock's mux:

.. list-table::
   :header-rows: 1

   * - run: placed top, partition views, offset
     - levels
     - registers, mean at slow (ns)
     - trunk (mW)
     - tree, workload / bist (mW)
   * - 2.1, 2.1, 0.12 (release 2.1's tree)
     - 10
     - 2.125
     - 2.534
     - 6.196 / 6.112
   * - 2.3, 2.3, 0.12 (release 2.3's tree)
     - 13
     - 2.229
     - 2.767
     - 6.402 / 6.304
   * - 2.3, 2.1, 0.12
     - 13
     - 2.124
     - 2.576
     - 6.204 / 6.105
   * - 2.1, 2.3, 0.12
     - 13
     - 2.245
     - 2.776
     - 6.518 / 6.435
   * - 2.1, 2.1 with 2.3's insertion tables, 0.12
     - 14
     - 2.060
     - 2.769
     - 6.515 / 6.425
   * - 2.1, 2.1 with 2.3's pin capacitance, 0.12
     - 10
     - 2.131
     - 2.386
     - 5.951 / 5.865
   * - 2.3, 2.3 with 2.1's insertion tables, 0.12
     - 13
     - 2.080
     - 2.723
     - 6.390 / 6.284
   * - 2.3, 2.3 with 2.1's pin capacitance, 0.12
     - 14
     - 2.279
     - 2.650
     - 6.300 / 6.192
   * - 2.3, 2.3, 0
     - 12
     - 2.230
     - 2.810
     - 6.478 / 6.373
   * - 2.3, 2.3, 0.06
     - 12
     - 2.296
     - 2.812
     - 6.467 / 6.364
   * - 2.3, 2.3, 0.18
     - 14
     - 2.046
     - 2.651
     - 6.289 / 6.200
   * - 2.3, 2.3, 0.24 (release 2.4's tree)
     - 13
     - 1.953
     - 2.526
     - 6.152 / 6.061
   * - 2.3, 2.3, 0.36
     - 12
     - 2.131
     - 2.522
     - 6.161 / 6.060
   * - 2.1, 2.1, 0.06
     - 12
     - 2.164
     - 2.562
     - 6.182 / 6.098
   * - 2.1, 2.1, 0.18
     - 12
     - 2.408
     - 2.720
     - 6.446 / 6.370
   * - 2.1, 2.1, 0.24
     - 12
     - 2.031
     - 2.667
     - 6.388 / 6.313

The first run gives release 2.1's tree and the second release 2.3's, cell
for cell. The top's tree follows the partition views, not the top's own
netlist and placement: release 2.3's top with release 2.1's views prices as
release 2.1's tree (6.204 against 6.196 mW), and release 2.1's top with
release 2.3's views as release 2.3's (6.518 against 6.402 mW). Neither part
of the view's clock pin carries it alone: on release 2.1's top the insertion
tables alone add 0.32 mW and the pin capacitance alone takes 0.25 mW off; on
release 2.3's top each of release 2.1's parts alone takes off 0.01 and 0.10
mW, both together 0.20 mW.

The cause
~~~~~~~~~

The tree builder aims each partition's registers the offset after the top's,
counting the partition's insertion delay from its view. The trunk reaches the
partitions' clock pins no sooner than about 0.43 ns after the mux (two
``sg13g2_buf_16``), and behind the pin each partition adds 0.45 to 1.06 ns,
so the partitions' registers are the latest target of the top's tree, and the
top's 5,900 registers wait for them. The waiting is laid down in the trunk,
which runs at the full clock rate, as levels and sizes of buffers, and the
builder's choice among them is a step function of its inputs: with release
2.3's partition views, which differ from release 2.1's by a few hundredths
of a nanosecond at the top's slews and by their pin load, the trunk drew
0.23 mW more. On one RTL and one placement (release 2.3's), the offset alone
moves the tree between 6.15 and 6.48 mW and 12 to 14 levels, not in order of
the offset; on release 2.1's, between 6.18 and 6.45 mW. The partition's tree
showed the same spread in release 2.3's trials (11, 13 and 16 levels on
equivalent RTL). A diagnostic run of the partition's tree stage, outside the
make targets, with the macros asked for 0.30 and 0.15 ns of lead in place of
0.45 ns, left the partition's registers at 1.15 to 1.23 ns: they come at
their own latency, and the partition's trunk waits for nothing, so the cause
does not occur in the partition.

The mend
~~~~~~~~

Release 2.4 aims the partitions' registers 0.24 ns after the top's. The top's
registers then come at their own latency, and the partitions' clock pins wait
instead: at the tree stage the top's registers arrive at 1.953 ns on average,
against 2.229 ns in release 2.3. The trunk carries 18 ``sg13g2_buf_16``, 28
``sg13g2_buf_8`` and 8 ``sg13g2_inv_16`` and draws 2.549 mW on the routed
layout, release 2.1's figure; the levels after the mux stay 13, so the tree
is not shallower, but cheaper where it runs at the full rate. In flat timing
of the routed layouts the partitions' registers arrive 0.07 ns after the
top's at slow and 0.08 ns after them at fast, against 0.05 ns before and 0.03
ns after in release 2.3 (Release run, below).

Power
-----

The sign-off command's power runs (``make power-runs`` in ``make signoff``),
typical corner, mW; release 2.1's from its development build, release 2.3's
from its release run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.3
     - release 2.4
   * - partition, workload / bist
     - 47.19 / 24.65
     - 47.35 / 24.69
     - 47.35 / 24.69
   * - top alone, workload / bist
     - 32.94 / 39.65
     - 33.04 / 39.91
     - 32.80 / 39.62
   * - the top's clock tree, workload / bist (``make power-breakdown``)
     - 6.04 / 5.98
     - 6.35 / 6.26
     - 6.10 / 6.03
   * - chip, workload / bist
     - 221.72 / 138.25
     - 222.43 / 138.67
     - 222.18 / 138.38
   * - target, workload / bist
     - 222.29 / 138.17
     - 222.29 / 138.25
     - 222.29 / 138.25

The chip draws 0.11 mW under its target on the workload, and 0.13 mW (0.1%)
more than release 2.1 in ``bist``.

Attempts
~~~~~~~~

The chip meets the target on the workload and misses release 2.1's figure in
``bist``. Two further attempts, each a different idea, were laid out as
trials on release 2.4's top (``make tree-trial-2.4 TRIAL=NAME``, steps in
``eco/release_2_4/trials/`` and, for the two that pass the layout tool's own
tree option, ``tools/trials/``), priced by the sign-off command's power runs
against release 2.4's partition runs:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - chip, workload / bist
     - layout
   * - 1, released
     - the partitions' registers aimed 0.24 ns after the top's, the mend at the
       cause
     - 222.18 / 138.38 mW
     - meets every check of the release (Release run)
   * - 2, trial ``leaf_slew``, not released
     - on top of attempt 1, the top's leaves aimed at 150 ps at slow, as the
       partition's are, in place of the libraries' pace of 83.6 ps; sharper
       edges than the clock slew limit of 150 ps at typical asks take larger
       and more leaf cells
     - 221.95 / 138.18 mW
     - fails the flow's post-route global-route check and the macro lead
       band; with the macros asked for 0.45 ns of lead (``leaf_slew_lead``)
       it stops at the route stage
   * - 3, trial ``idle_gates_at_mux``, not released
     - on top of attempt 1, the 34 clock gates whose groups run under 5% of
       the full rate in both modes (release 2.3's power runs) beside the core
       clock's mux, so that the way to their groups lies behind the gate
       rather than in the full-rate trunk
     - 222.38 / 138.55 mW
     - routes within the flow's limits; setup +0.171 ns and hold +0.098 ns
       at the flow's final timing

In ``runs/runs.csv`` the trials are t52 (attempt 1 as a trial, whose routed
DEF the release run then built byte for byte), t53 (``leaf_slew``, its copy
with the check off), t54 (``leaf_slew_lead``, at its route stage) and t55
(``idle_gates_at_mux``).

The leaf trial meets both power figures, and is not a release: its post-route
global route leaves one edge in the spine's south arm (1,468.8, 734.4) um two
tracks over its reserved capacity, where the flow allows single tracks only,
and in flat timing six read registers of the top's bank 3 lead their macro
by 0.094 to 0.153 ns at slow, under the 0.18 ns that the macro lead check
asks. Its power figures, and the flat timing and macro leads, come from a copy of
that trial built by hand outside the make targets, whose route-stage layout
equals the trial's byte for byte and whose release settings turned the flow's
global-route check off, so that it reached a routed layout; detailed routing
there closed with no violation, and flat timing passed with setup +0.162 ns
and hold +0.047 ns, all registers of both levels within 0.289 ns at slow. Asking the macros for
0.45 ns of lead as well, as the partition does beside its 150 ps leaves, moves
the routing: that trial stops at the route stage on one edge outside the named
areas. The idle-gates trial routes within the flow's limits and draws more:
its trunk grew, though the ways to the 34 groups lie behind their gates.

What the chip still draws above release 2.1 in ``bist`` is in the
partitions, not the top: release 2.4's top draws 0.03 mW less than release
2.1's top (39.62 against 39.65 mW), and each partition 0.042 mW more than
release 2.1's (``make power-breakdown`` on both releases' partition runs in
``bist``): its logic +0.072 mW, of which the context unit, which holds the
switch-on flags' logic that release 2.2 added, +0.032 mW, the estimate
memory's wrapper +0.021 mW and the clock gates' enable logic +0.016 mW; its
clock tree +0.018 mW, its register clock pins -0.031 mW and its registers
-0.018 mW.

Release run
-----------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff``, sign-off command
     - 14 and 19 min (the two runs, as their last checks end)
     - SIGNOFF PASS rgn_path_2_4-func (30 passed) and SIGNOFF PASS
       rgn_top_2_4-func (31 passed), with the lock check against the locked
       copy beside the release clone, the area goals, the frozen check of
       ports, pins, pin order and outline against release 2.0 and the
       gate-level simulation from every start at both levels
   * - ``make signoff``, project checks
     - the rest of the 92 minutes
     - all passed: flat timing, the boundary comparison, the SRAM margin,
       power and IR in ``func`` and ``bist``, the IR sum, the end-fed IR, the
       stricter antenna deck (no marker at either level), equivalence and
       the gate-level BIST and reset runs, the scan check and simulation,
       capture timing, the macro clock leads, the reset's arrival, the
       floorplan, utilization (the top open as listed) and spare checks,
       release 2.2's recovered sources, the reset-hold test, the port-level
       tests with their failing cases and the top's ``behind_joint_inputs``
       marks; exit 0 after 92 minutes (5,500 s) in all, layouts of releases
       2.0 and 2.4 included
   * - ``make handoff``, ``make handoff-2.0``
     - 37 s
     - the views of release 2.4 in ``build/release_2_4/handoff``, and release
       2.0's
   * - ``make chip-view-compare-2.4``, ``chip-view-compare-2.4-fails``
     - 1 min
     - PASS: LEF, outline, pins and pin order equal at both levels; all 1,860
       of the partition's and 3,906 of the top's arcs moved against release
       2.0, largest 1.41 ns (``ahb_hrdata[17]`` from ``fabric_clk``); the seven
       failing cases fail or pass as expected
   * - ``make pictures-2.4``
     - 15 s
     - the top's routed layout and its core reset

The layouts: the partition's GDS is release 2.3's byte for byte. The top's
tree stage took 1,530 clock cells (release 2.3: 1,538). Its flow's final
timing gives setup +0.202 ns and hold +0.101 ns; the route stage's global
route ends with two single tracks in named areas after its repairs, and the
later stages with three, where release 2.3 had three throughout; detailed
routing closes with no violation. The post-route stage's global route of
release 2.4's top stored no congestion markers of its own (the layout tool's
GRT-1279), so that stage's check read the route stage's report again; it
would have passed on an empty one too.

Flat timing of both levels (``make flat-timing``) gives setup +0.162 ns at
slow and hold +0.068 ns at fast in ``func`` and ``bist`` (release 2.3:
+0.159 and +0.067 ns). ``core_clk`` at slow reaches the top's registers at
1.762 to 1.984 ns (mean 1.897 ns; release 2.3: 1.989 to 2.153, mean 2.077)
and the partitions' at 1.907 to 2.069 ns (means 1.959 to 1.965 ns; release
2.3: 2.023 to 2.030), all registers of both levels within 0.307 ns against
the 0.361 ns limit (release 2.3: 0.183 ns); at fast, the top's mean 0.820 ns
and the partitions' 0.886 to 0.900 ns, all within 0.237 ns. Capture timing's
worst crossing between the core and fabric trees holds by +0.081 ns at fast
(release 2.3: +0.094 ns). The macros lead their read registers by 0.271 to
0.508 ns at slow and their launch registers by up to 0.635 ns. The reset
reaches the partitions 0.941 to 0.967 ns after each copy's mean clock at
slow (release 2.3: 1.092 to 1.119 ns), spread 0.026 ns, early arrival at fast
0.327 to 0.345 ns. The partition views agree with flat timing within +0.017
and -0.021 ns at every pin. The top's SRAM reads have +0.831 ns of setup
slack, the partition's +0.654 ns, against the margin of 0.325 ns. IR drop:
partition 0.208%, top 0.338%, summed 0.229% in ``func``; with the top fed
only at its straps' ends, top 0.509% and summed 0.377%.

The sign-off runs' figures: partition setup +0.162 ns, hold +0.065 ns; top
setup +0.202 ns, hold +0.080 ns (release 2.3: +0.160 and +0.093 ns); the
top's registers 2.054 ns of mean clock latency with 0.211 ns of skew, clock
slew at typical 63 ps. Coverage and mutants are release 2.3's: partition
97.5% of lines and 96.9% of branches, 29 of 30 mutants and 20 of 20 in
control logic; top 98.2% and 97.1%, 29 of 30 and 19 of 20, the survivors the
antenna buffer's ``delayed_valid`` without reset and the timebase's
``run_ready`` term stuck at 1.

Figures
-------

SHA-256 of the GDS files that ``make signoff`` wrote in the release run::

  38b3356ff80a527f484e74a7b75a5609737a6bc2dd59d227f2c99a22b7207bde  rgn_path.gds (release 2.3's)
  375064038177da3a73d62a8c43b0cf6fc293a27b4ada08237f5729e942bc6d02  rgn_top.gds

The sign-off excerpts are in ``runs/signoff_rgn_path_2_4.rst`` and
``runs/signoff_rgn_top_2_4.rst``, the figures in ``runs/signoff.csv``, and
the layout runs in ``runs/runs.csv`` (t52 to t55 for the top's trials, p42
and t56 for the release).
