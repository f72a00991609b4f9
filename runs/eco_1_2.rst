Release 1.2 ECO
===============

Release 1.2 holds DELAY while the canceller runs and raises IDENT's minor
revision to 2 (0x5247_0102), as a change of metal and vias on the routed top of
release 1.1. No cell is added, removed, moved or resized, fill and taps
included, and the partition is release 1.1's, files and all. ``make
release-1.2`` builds releases 1.0 and 1.1 from their own sources, then runs the
stages in ``eco/release_1_2/`` on release 1.1's routed top, each writing its
own results under ``build/release_1_2/rgn_top/``:

.. list-table::
   :header-rows: 1

   * - stage
     - what it does
   * - ``connect``
     - finds DELAY's write enable and the nearest spare multiplexer by query,
       connects the multiplexer and the revision tie cells, and takes the
       wires off the six nets whose pins changed
   * - ``route``
     - in a session read from that DEF, turns every other routed net into a
       special net whose shapes are its old wires, then routes the six nets
   * - ``splice``
     - copies the six nets' new wiring into the DEF of ``connect``
       (``scripts/splice_nets.py``), which refuses a net whose pins differ
       between the two
   * - ``final``
     - reads the spliced DEF, checks placement and antennas, then extracts,
       times and writes the GDS and the views as the flow does

The figures below come from the development build at commit af2e9d4, whose
stages and layouts the release commit e0eb8dd keeps. The release run on a
clean checkout of e0eb8dd rebuilt the same layouts byte for byte (record
"Release 1.2").

The hold-off
------------

DELAY's ten bits take a new value when their write enable is high, and the
same enable, through an inverter, holds them otherwise. The enable is the
output of a NOR2 (``_20594_``) of the registered address phase, and it also
feeds the logic that starts a configuration transfer. ``connect`` finds it as
the one net behind every bit's next-state gate whose complement also feeds
them, and moves the NOR2's output onto a new net,
``u_registers/delay_addressed``. The spare multiplexer ``spare_01_mux2``,
66.5 um from the enable's cells, then drives the old net from that new net
when CTRL enable is 0, and from its second input, which stays on its group's
tie cell, when enable is 1. So a DELAY write while enabled neither changes
DELAY nor starts a transfer, which is what the RTL of release 1.2 says.

Revision bits 0 and 1 change from 1 and 0 to 0 and 1. Each bit's read gate is
moved from the tie cell that it was laid out on (``g_revision[i].u_bit/g_*.u_tie``)
to the other-value cell beside it (``u_other``). The RTL of release 1.2 names
the pair by the value it was laid out for, so synthesis of ``rtl/`` names the
cells as the layout does.

The new connections
-------------------

``make release-1.2`` reports each touched net, one mode and corner a session
(``eco/release_1_2/report.tcl``, ``build/release_1_2/rgn_top/final/connections_*.txt``).
Wire delay is the largest from the driver to a load. Slack is the worst path
through the net at that corner, setup and then hold:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads
     - length
     - wire delay, slow
     - func slow
     - func typ
     - func fast
     - shift fast, hold
   * - ``_10052_`` (DELAY's write enable)
     - ``spare_01_mux2/X``
     - 6
     - 99.9 um
     - 2.8 ps
     - +6.730 / +1.153 ns
     - +7.874 / +0.680 ns
     - +8.545 / +0.422 ns
     - +0.422 ns
   * - ``u_registers/delay_addressed``
     - ``_20594_/Y`` (NOR2)
     - 1
     - 94.7 um
     - 1.4 ps
     - +6.730 / +1.330 ns
     - +7.874 / +0.801 ns
     - +8.545 / +0.493 ns
     - +0.493 ns
   * - ``u_registers/enable``
     - CTRL enable's register
     - 5
     - 179.0 um
     - 4.7 ps
     - +3.710 / +0.699 ns
     - +4.492 / +0.405 ns
     - +4.939 / +0.238 ns
     - +0.238 ns
   * - ``spare_01_tie1_low``
     - spare tie cell
     - 6
     - 20.8 um
     - constant
     - -
     - -
     - -
     - -
   * - ``u_registers/revision_bits[0]``
     - ``g_revision[0].u_bit/g_high.u_other`` (tie low)
     - 1
     - 16.5 um
     - constant
     - -
     - -
     - -
     - -
   * - ``u_registers/revision_bits[1]``
     - ``g_revision[1].u_bit/g_low.u_other`` (tie high)
     - 1
     - 6.9 um
     - constant
     - -
     - -
     - -
     - -

The multiplexer adds 0.360 ns from the decode and 0.452 ns from enable at the
slow corner (0.140 and 0.170 ns at the fast one). Every path through the new
logic is a fabric-clock path of 10 ns, so the worst of them keeps +3.71 ns,
and the change leaves the top's worst slacks as they were: setup +0.745 ns,
hold +0.069 ns (shift, fast corner), and the sign-off figures in the record
"Release 1.2".

Routing
-------

Release 1.1's ECO let the router move the wires of 99 untouched nets at the
top to clear spacing with the new ones. Here the router cannot move them.
``route`` reads ``connect``'s DEF in a scratch session and turns each of the
24,673 other routed nets into a special net whose special wires are exactly
its old shapes (440,672 rectangles and vias), which the detailed router keeps
and routes around. The six nets then took 568 um of global route and 416 um of
detailed route on Metal2 to Metal4 in under 2 seconds, with no violation. Only
their wiring is taken from that session. The held nets' special wires are
never written, so no held wire passes through another tool.

The final DEF differs from release 1.1's in those six nets alone, and
everything before and after the NETS section, placement and supplies
included, is byte for byte the same. ``make eco-report-1.2`` confirms it:

.. list-table::
   :header-rows: 1

   * - level
     - cells added, removed, moved, resized
     - fill added, removed
     - nets added
     - nets with changed pins
     - nets routed again
     - of these, untouched neighbours
   * - rgn_path
     - 0, 0, 0, 0
     - 0, 0
     - 0
     - 0
     - 0
     - 0
   * - rgn_top
     - 0, 0, 0, 0
     - 0, 0
     - 1
     - 5
     - 5 and the new net
     - 0

No neighbour moved, so there is no list of neighbours' slack before and
after.

The sign-off command's frozen check of the top starts from release 1.1's DEF
and keeps ports, placement, base layers, clock tree, pins, pin order and the
outline, with no exception, and passes. Its figures are 2 cells added, 2
removed, 0 resized, 0 moved and 6 nets rerouted. The cells are the revision
tie cells: it counts a cell only while one of its pins is on a signal net
(record "Release 1.1 ECO figures"), so the two ``u_tie`` cells that lost
their nets count as removed and the two ``u_other`` cells that gained them as
added, with their places unchanged. The partition has no frozen check in
release 1.2, because the check refuses a final layout equal to its start,
which the partition's is. ``make layer-compare-1.2`` compares its DEF and
GDS with release 1.1's byte for byte instead.

Layers
------

``make layer-compare-1.2`` compares each level's GDS with release 1.1's in
the metal-only mode, which fails on any difference in a front-end layer. It
passes at both levels. The partition's GDS is byte for byte release 1.1's.
The top's differences, after 149 s of XOR on the flattened layers:

.. list-table::
   :header-rows: 1

   * - layer
     - area (um2)
     - shapes
   * - Metal2
     - 35.533
     - 24
   * - Via1
     - 0.456
     - 11
   * - Via2
     - 0.939
     - 26
   * - Metal3
     - 29.424
     - 11
   * - Via3
     - 0.072
     - 2
   * - Metal4
     - 16.354
     - 1

The change therefore costs six masks: Metal2, Metal3 and Metal4 and the vias
between Metal1 and Metal4 (Via1, Via2, Via3). Metal1, Metal5, the top metals
and every front-end layer are unchanged.

Spare cells
-----------

One of the top's 420 spare cells is in use, the multiplexer of group 01 in
the spine's south arm, beside the registers. ``runs/pictures/rgn_top_spare_1_2.png``
marks it with a yellow X among the 419 that are left. The partition's 465 are
all left.

Equivalence and simulation
--------------------------

``make release-1.2-gate`` proves the RTL of release 1.2 equal to its
synthesized top and that netlist equal to the routed top. The comparison
leaves out the spare cells whose outputs the design does not read, and keeps
``spare_01_mux2`` and the tie cell of its second input
(``tb/gate/drop_instances.py``). The partition, which is release 1.1's, is
proved equal to its RTL, which release 1.2 does not change, and its netlist
file is release 1.1's. An inverted flop input in the partition is found
different. The gate-level BIST, BIST-fault and reset runs on the routed
netlists pass, and ``make release-1.2-scan`` shifts every chain.

The sign-off command's gate-level simulation runs every testbench run on
the routed netlist, DELAY's cases among them (the run ``test=delays``), and
passes (record "Release 1.2").
