Clock trees and sizing recovery for release 1.3
===============================================

Release 1.3 builds its clock trees with the tree stage's release step
(``flow/release_1_3/tree.tcl``, which the tree stage sources before the tree
is built) and recovers power on the routed layout with ``flow/common/recover.tcl``. Each
level keeps its settings in ``release_1_3_tree.tcl`` and
``release_1_3_recover.tcl`` beside its other flow files. ``make tree-trial``
runs both stages on release 1.0's placed databases, which are the base layers
that releases 1.1 and 1.2 kept, together with the flow's own CTS repair,
routing, post-route, fill, extraction and final timing stages. It builds one
variant with the new trees alone (``tree``) and one with the recovery added
(``recover``). ``make tree-trial-base`` measures release 1.0's layouts in the
same way. Every figure below comes from these runs, on netlists that differ
from release 1.3's, which will carry more clock gates.

Each clock network is reported by ``scripts/clock_network.tcl``: its levels,
the cells and mean arrival at each level, the leaf drivers, each clock gate
against its register group, and the power of the tree cells and clock gates
at the typical corner. For that power every clock toggles each cycle, gated
branches included, and all data toggles at 0.1 per cycle, so two layouts of
one netlist differ only in their clock networks. Switching power counts the
wire and pin capacitance of each net that a tree cell drives.

Release 1.2's trees
-------------------

The partition's tree (``core_clk``, 3,073 registers and 20 macro clock pins)
has 12 levels of 1,108 cells, 434 buffers and 674 inverters, and reaches the
registers at 1.43 ns at slow. The levels come from three sources:

* Three inverters of fanout 1 taper the drive up from the port
  (``sg13g2_inv_4``, ``sg13g2_inv_8``, ``sg13g2_inv_16``), and five more levels
  with fanouts of 1.5 to 2.6 carry the clock across the 1.5 mm core.
* The 21 clock gates were placed beside their enable logic, 68 to 330 um from
  the centroids of their registers. Their groups span 220 to 770 um (the
  eight accumulator lanes of 96 registers each cover the same 350 x 400 um
  box), so each gate drives a subtree of four levels, and the builder reaches
  the gates 0.63 ns before the last register and balances every other
  register to the gated ones.
* The leaves are inverter pairs. 77 ``sg13g2_inv_8`` at level 10 each drive
  about six ``sg13g2_inv_1`` or ``sg13g2_inv_2``, which drive two or three
  registers each. The 60 um cluster diameter holds a leaf to 3.6 registers on
  average at the partition's register spacing, and the leaves aim at a slew of
  83.6 ps.

Of the network's 9.81 mW after routing, 3.34 mW is the cells' internal power
and 6.48 mW switches 29.3 pF: 9.0 pF of register clock pins, 7.8 pF of tree
cell inputs and 12.5 pF of wire and macro pins. In this tree a buffer draws
about three times the internal power of an inverter of equal drive
(``sg13g2_buf_8`` 11.3 uW, ``sg13g2_inv_8`` 3.3 uW).

The top's tree has 15 levels of 1,543 cells and reaches its 5,858 registers at
2.44 ns. It is built under the shift constraints from ``test_clk``, whose pin
lies on the south edge, around the four partitions. Its 47 functional clock
gates have groups of up to 2.1 mm (``u_shaping/u_ring_gate``, 936 registers
over 2,143 um, and ``u_shaping/u_near_gate``, 864 over 1,378 um), with six
levels and 0.8 ns behind the largest ones. The leaves are inverter pairs here
too, at 5.1 registers each.

Release 1.2 counts 52 clock gates in the partition, but 31 of them are the
spare cells of release 1.1 and clock nothing.

Changes
-------

1. Every clock gate moves to the centroid of the registers that it clocks
   before the tree is built (``flow/common/gate_placement.tcl``), so that the
   upper tree sees the gate as one sink inside its group. Only the gates move,
   into legal sites. The partition's gates moved 167 um on average and the
   top's 187 um. In the partition's new tree the gates then stand 12.5 um
   from their centroids. Without the move the same tree had 14 levels, 106.6
   mm of clock wire and 9.71 mW at CTS, against 11 levels, 97.5 mm and 8.66 mW
   with it.
2. The partition's tree is built of inverters alone, its leaves take up to
   the fanout limit of 8 from within 150 um, and they aim at a slew of 150 ps at
   slow. The leaves fell from 863 to 514 and drive 6.0 registers each. The
   worst register clock slew is 140 ps at slow and 90 ps at typical, against
   the limit of 150 ps at typical.
3. The top keeps release 1.2's tree settings. An inverter-only tree could only
   carry the top's trunk at 2.6 times the slew and load limits, and clusters of
   150 um took buffers as leaves whose internal power cancelled the shorter
   wires (16.05 mW against 16.21 mW at CTS). With the faster partitions the
   top's registers arrived 0.31 ns after the partitions' in flat timing, which
   took the spread over both levels to 0.457 ns. The top's tree stage now aims
   the partitions' clock pins 0.30 ns later than the views alone would place
   them, and the spread fell to 0.307 ns.

.. list-table:: Clock networks, release 1.2's settings against release 1.3's
   :header-rows: 1

   * - figure
     - partition 1.2
     - partition 1.3
     - top 1.2
     - top 1.3
   * - levels
     - 12
     - 11
     - 15
     - 14
   * - buffers, inverters
     - 434, 674
     - 0, 744
     - 263, 1,280
     - 271, 1,263
   * - leaf drivers (registers each)
     - 863 (3.6)
     - 514 (6.0)
     - 1,146 (5.1)
     - 1,146 (5.1)
   * - gate to group centroid, mean
     - 52.5 um
     - 12.5 um
     - 63.9 um
     - 15.0 um
   * - network power at CTS, typical
     - 10.25 mW
     - 8.66 mW
     - 15.94 mW
     - 16.04 mW
   * - network power after route, typical
     - 9.81 mW
     - 8.10 mW
     - 15.55 mW
     - 15.64 mW
   * - internal power after route
     - 3.34 mW
     - 1.44 mW
     - 4.19 mW
     - 4.33 mW
   * - switched capacitance after route
     - 29.3 pF
     - 30.1 pF
     - 51.4 pF
     - 51.2 pF
   * - of which tree cell inputs, wire
     - 7.8, 12.5 pF
     - 8.7, 12.4 pF
     - 16.2, 18.0 pF
     - 15.9, 18.0 pF
   * - register arrival after route, slow
     - 1.326 to 1.549 ns
     - 1.068 to 1.333 ns
     - 2.360 to 2.542 ns
     - 2.108 to 2.239 ns
   * - setup, hold after route
     - +0.410, +0.065 ns
     - +0.215, +0.049 ns
     - +0.745, +0.099 ns
     - +0.816, +0.098 ns

The partition's network power fell by 17% after routing, all of it in the
cells' internal power, and its insertion delay by 0.27 ns. Its switched
capacitance rose by 0.8 pF, since inverters have larger inputs than buffers
of equal drive. The top's network is within 1% of release 1.2's. The
partition's worst setup path after routing (``u_context/estimate3_hit2`` to
``u_context/u_tracker/phase_error[25]``) runs through buffers that the
route-stage repair placed differently. The same endpoint has +0.488 ns in
release 1.0's layout, and at CTS the trial had more slack than release 1.0
(+0.374 against +0.345 ns).

Sizing recovery
---------------

The recovery stage reads the post-route database with the parasitics that
sign-off's extraction gives its DEF. Each cell with a smaller size in its
family goes to the smallest size that keeps setup above the margin on every
path through its pins, through the drivers of its inputs and through the
outputs of the cells that it drives (the timer gives a cell's output the
slowest edge of any input, so a slower edge on one input reaches the other
paths of the next cell). Hold there must stay above the smaller of its own
value and the post-route hold margin, and the cell's edges under 0.6 ns. The
clock network, the hold cells, the drivers of macro pins and the logic
between the ports and the first registers keep their cells. Slew and hold
are then repaired as the post-route stage repairs them, the changed cells are
legalized with every other cell locked, and the router wires the changed pins
again. The stage stops with an error if setup falls under the margin. It did
so once, on release 1.0's partition, in the version that checked only the
cell's own pins::

  recover: setup slack fell to 0.133 ns, under the margin of 0.150 ns

The margin is 0.15 ns, 0.05 ns above the 0.10 ns that the release keeps at
slow. Rewiring the resized pins and extracting again took the partition's
worst path from +0.150 to +0.118 ns, and the top's from +0.219 to +0.264 ns.
The repair's own recovery (``repair_timing -recover_power``) was tried first.
It takes its whole result back whenever it ends a few ps under its margin,
which it did at margins of 0.12, 0.15 and 0.17 ns and not at 0.14 or 0.155 ns,
and once one attempt had been taken back the later ones in the same session
were too.

The logic between the ports and the first registers keeps its cells because
the top's reset reaches the partitions later than the partition's budget. The
top's path from ``u_clocks/u_core_reset/second_stage`` to
``u_path0/core_rst_n`` takes 3.31 ns at slow, and flat timing passes only
because the partition's own reset buffers are fast. A first recovery that
resized them raised the partition view's setup time at ``core_rst_n`` from
1.26 to 2.10 ns, and the top then missed setup by 0.648 ns.

.. list-table:: Sizing recovery on the routed layouts of the new trees
   :header-rows: 1

   * - figure
     - partition
     - top
   * - cells with a smaller size and slack
     - 1,938
     - 1,097
   * - cells kept between ports and registers
     - 1,565
     - 2,906
   * - cells resized, of them registers
     - 1,511, 205
     - 405, 64
   * - buffers added by slew repair
     - 28
     - 16
   * - setup before, in the stage, after route
     - +0.215, +0.150, +0.118 ns
     - +0.816, +0.219, +0.264 ns
   * - hold at fast before, after route
     - +0.049, +0.058 ns
     - +0.098, +0.097 ns
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

Most resized cells are buffers and inverters of the repair stages
(``sg13g2_inv_2`` to ``sg13g2_inv_1`` 379 times, ``sg13g2_buf_2`` to
``sg13g2_buf_1`` 309 times in the partition) and scan flops that repair had
made ``sg13g2_sdfrbpq_2``. The rest of the logic is at its smallest size
already.

Power on the workload
---------------------

The sign-off command's power check ran on each variant's final layouts, with
the workload run and window of the release and at the typical corner. Its
clock figure counts the gated branches only when their gates open.

.. list-table:: Sign-off power in ``func``, ``test=workload`` (mW)
   :header-rows: 1

   * - class
     - partition 1.2
     - new trees
     - with recovery
     - top 1.2
     - top 1.3
   * - clock
     - 5.647
     - 4.316
     - 4.316
     - 6.966
     - 7.223
   * - sequential
     - 16.122
     - 16.047
     - 16.001
     - 23.131
     - 23.116
   * - combinational
     - 7.371
     - 7.354
     - 7.187
     - 5.796
     - 5.715
   * - macros
     - 23.282
     - 23.283
     - 23.284
     - 0.055
     - 0.055
   * - total
     - 52.423
     - 51.000
     - 50.788
     - 35.948
     - 36.108

The top's column of release 1.3 holds both changes. With four partitions the
chip comes to 239.26 mW against 245.64 mW, 6.38 mW or 2.6% less. The
partitions' trees give 5.69 mW of it, the recovery 0.94 mW at both levels,
and the top's tree costs 0.26 mW.

Timing across both levels
-------------------------

.. list-table:: Flat timing in ``func``, release 1.0's layouts against the recovered trial
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3 trial
   * - setup at slow
     - +0.410 ns
     - +0.118 ns
   * - hold at fast
     - +0.065 ns
     - +0.058 ns
   * - spread of all registers at slow
     - 0.386 ns
     - 0.307 ns
   * - spread of all registers at fast
     - 0.151 ns
     - 0.253 ns
   * - mean arrival, top and ``u_path0`` at slow
     - 2.437, 2.251 ns
     - 2.156, 2.201 ns
   * - partition views against flat timing
     - +0.005 to -0.006 ns
     - +0.009 to -0.009 ns

The leads of the partition's macros over their read registers moved. At slow
the readers lie 0.198 ns (``u_ctx_phase``) to 0.484 ns (``u_ctx_est_curr``)
behind their macro, against 0.249 to 0.435 ns before, and the worst macro
path keeps +0.443 ns against the 325 ps that the release requires.

The sign-off command passed the recovered partition's slack, clock,
electrical and routing checks in every mode and corner, with no router
violation.

.. list-table:: Sign-off figures of the partition
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3 trial, recovered
   * - setup at slow, hold at fast
     - +0.411, +0.065 ns
     - +0.119, +0.058 ns
   * - clock latency, skew at slow
     - 1.333, 0.212 ns
     - 1.072, 0.250 ns
   * - port register skew
     - 0.078 ns
     - 0.060 ns
   * - clock pin slew at typical
     - 67 ps
     - 86 ps

What limits each change
-----------------------

* Gate placement cannot shorten the branch behind a gate whose registers
  spread over the whole block. The partition's accumulator lanes and the top's
  ring, near and word groups keep four to six levels behind their gates. The
  clock gate cell is on the flow's don't-use list, so the tree builder makes
  no copy of a gate for each region of its group.
* The partition's tree saves internal power, not capacitance. The register
  clock pins (9.0 pF) are fixed, the wire (12.4 pF) follows the registers'
  spread and the overlapping gated groups, and inverters add 0.9 pF of inputs.
* The top's tree is bound by the trunk from ``test_clk`` and by its gated
  groups of up to 2.1 mm, and the offset that keeps the flat spread within
  release 1.2's costs it 0.26 mW.
* The recovery finds few cells to shrink (1,938 of about 26,000 in the
  partition), and the logic at the ports stays as it is until the top meets
  the partition's reset budget.

Use in the release 1.3 flow
---------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - reads
     - writes
     - sources
   * - tree
     - ``eco/DESIGN.odb``
     - ``cts/tree.odb``
     - ``tree.tcl``, whose release step ``flow/release_1_3/tree.tcl`` sources
       ``flow/LEVEL/release_1_3_tree.tcl`` and
       ``flow/common/gate_placement.tcl``
   * - CTS repair, routing, post-route
     - as in release 1.2
     - as in release 1.2
     - ``cts.tcl``, ``route.tcl``, ``post.tcl`` unchanged
   * - extraction of the post-route layout
     - ``post/DESIGN.def``
     - ``recover/DESIGN_{slow,typ,fast}.spef``
     - ``flow/common/extract.tcl`` with ``STAGE=post OUT=BUILD/LEVEL/recover``
   * - recovery
     - ``post/DESIGN.odb`` and those SPEF
     - ``recover/DESIGN.odb``, ``.def``, ``changes.txt``
     - ``flow/common/recover.tcl``, which sources
       ``flow/LEVEL/release_1_3_recover.tcl``
   * - finish
     - ``recover/DESIGN.odb``
     - ``final/``
     - ``finish.tcl``, reading the recovered database

The post-route stage writes no DEF in release 1.2's flow, so release 1.3's
recovery stage writes it with ``scripts/write_def.tcl`` first, and its finish
stage reads the recovered database (``FINISH_FROM=recover``). The top's tree
stage needs the partition views of the same release, since its offset is
measured against them.

Not covered
-----------

* The trial ran on release 1.0's netlists. Release 1.3's new gates, new RTL
  and a new placement will change every figure, and the recovery margin rests
  on one drop of 32 ps measured in the partition.
* Flat timing of the final trial ran in ``func`` only. ``bist`` and ``shift``
  ran on the trial before the top's offset, and gave the same setup and hold
  as ``func``.
* The sign-off command's slack, clock, electrical and routing checks ran on the
  recovered partition alone, not on the top. Scan, equivalence, BIST and IR
  drop were not run on the trial layouts.
