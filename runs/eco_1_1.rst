Release 1.1 ECO
===============

Release 1.1 adds the IDENT register (offset 0x1C, 0x5247_0101) and spare cells
to the routed layouts of release 1.0. Nothing is synthesized or placed again.
``make release-1.1`` builds the release 1.0 layouts from their own sources,
then runs the ECO stages in ``eco/release_1_1/`` on the routed databases, each
stage writing its own database under ``build/release_1_1/LEVEL/``:

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - what it does
   * - ``ident``
     - top
     - adds IDENT's read logic and its revision tie cells, places the new
       cells legally beside the port buffers of ``ahb_hrdata`` with every old
       cell locked, and routes the nets whose pins changed
   * - ``spares``
     - both
     - adds groups of spare cells in the free space, with every old cell
       locked, and routes their tie nets
   * - ``final``
     - both
     - places fill cells again, then extracts, times and writes the GDS and
       the views as the flow's own final stage does

The RTL change is ``eco/release_1_1/rtl.patch`` and the model, case generator
and testbench change is ``eco/release_1_1/bench.patch``, which make applies
to a copy of the sources in ``build/release_1_1/src``. The figures below are
from the development build at commit 3af7719 (layouts) and e81c34e (bench).
The release run on a clean checkout of commit c4a9cf2 rebuilt the same
layouts byte for byte (record "Release 1.1").

IDENT's read logic
------------------

A read of offset 0x1C is decoded from the registered address phase
(``access_valid``, ``access_write`` and ``access_index``) by an AND4 and a
NOR2B beside those registers, and four buffers near the south edge carry the
select to the read data bits, at most six loads each. The gates go ahead of
each bit's existing output buffer, so every port keeps its driver:

.. list-table::
   :header-rows: 1

   * - bits
     - gate
     - value
   * - 15:0
     - ``u_registers/ident_read[i]``, AND-OR of the select, the revision tie cell and the old read data
     - 0x0101, each bit from ``u_registers/g_revision[i].u_bit/g_*.u_tie``
   * - 16, 17, 18, 22
     - OR2 of the old read data and the select
     - block code, 1
   * - 25, 28, 30
     - BUF2 from the select in place of the port's tie cell, which stays in place unconnected
     - block code, 1
   * - 19 to 21, 23, 24, 26, 27, 29, 31
     - unchanged
     - block code, 0

Each revision bit has a second tie cell of the other value beside it
(``g_*.u_other``), named as synthesis names the cells of the RTL, so that a
later revision is a change of metal and vias. Both are kept by every tool.
The stage adds 61 cells within about 20 um of the bits' port buffers, and the
decode beside the address registers.

Spare cells
-----------

Each group holds two inverters (INV2), a BUF2 and a BUF4, a NAND2, a NOR2, an
AND-OR (A21O), an XOR2, a MUX2, a reset flop (DFRBP), a clock gate with test
enable (SLGCP), three low tie cells that feed every input (eight at most
each) and a spare high tie cell. The flop is held in reset and its clock is
tied low, so it joins no clock tree and no scan chain. The groups stand on a
square lattice over the standard-cell area, each point moved to the nearest
10 um bin around which there is room for twice the group, and the legalizer
places the cells around it.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - groups
     - spare cells
     - share
     - lattice pitch
     - farthest cell of a group from its point
   * - rgn_path
     - 26,531
     - 31
     - 465
     - 1.75%
     - 157.2 um
     - 37.8 um
   * - rgn_top
     - 23,691
     - 28
     - 420
     - 1.77%
     - 223.2 um
     - 28.9 um

The partition's groups cover its core beside the macro column. The top's lie
in the spine (eight) and the band (twenty), none in the band's west part
between the antenna banks, which is narrower than a group's clearance.
``runs/pictures/rgn_path_spare.png`` and ``runs/pictures/rgn_top_spare.png``
show them.

ECO report
----------

``make eco-report`` compares each level's DEF with release 1.0's:

.. list-table::
   :header-rows: 1

   * - level
     - cells added
     - cells removed
     - cells moved
     - cells resized
     - nets added
     - nets with changed pins
     - nets routed again
     - of these, untouched neighbours
   * - rgn_path
     - 465
     - 0
     - 0
     - 0
     - 93
     - 0
     - 106
     - 106 (9 clock-tree nets)
   * - rgn_top
     - 481
     - 0
     - 0
     - 0
     - 126
     - 28
     - 127
     - 99 (10 clock-tree nets)

Fill cells gave way to the new cells (1,004 and 1,039 removed, 546 and 556
added back). No supply wire changed. The sign-off command's frozen check
(placement, clock tree, ports, pins, pin order and outline, and the partition's
logic) passes with the spare cells as its only exception.

Not only the changed nets were routed again. The new tie and IDENT wires broke
spacing with their neighbours (161 violations in the partition's first pass),
and the router cleared them by moving the neighbours' wires, clock leaves
among them. Holding every other net's wires, by making them special in a
session from the DEF, was not tried.

The chip's view
---------------

``make handoff-1.0 handoff chip-view-compare`` compares the hand-off of both
releases. The LEF abstracts, the outline and pins in the DEF and the pin order
are equal at both levels. In the top's LEF the antenna figures of
``ahb_hrdata[25]``, ``[28]`` and ``[30]`` differ, because a buffer now drives
these pins in place of a tie cell. Every Liberty pin and arc of release 1.0
is kept, and the top's models gain the clock-to-output arcs of those three
bits, which were constant.

.. list-table::
   :header-rows: 1

   * - model
     - arcs moved
     - largest, where the change reaches
     - largest elsewhere
   * - ``rgn_path`` slow / typ / fast
     - 620 / 619 / 620 of 620
     - none reached
     - 0.010 / 0.009 / 0.007 ns (``chip_data`` setup)
   * - ``rgn_top`` slow / typ / fast
     - 646 / 648 / 648 of 648
     - 0.305 / 0.198 / 0.178 ns (``ahb_hrdata`` clock to output)
     - 0.168 / 0.092 / 0.049 ns (``ahb_haddr[4]`` setup)
   * - ``rgn_top`` shift slow / typ / fast
     - 640 / 642 / 642 of 642
     - 0.445 / 0.257 / 0.178 ns
     - 0.168 / 0.092 / 0.049 ns

So the models differ beyond the change's reach. At the top,
``ahb_haddr[4]``'s setup moved by 0.168 ns at the slow corner, and the arcs of
``scan_out[2]`` and ``scan_out[4]`` changed their table grid. The sign-off
runs time the top with the new views and pass. The record "Release 1.1 timing
model differences" later traced the top's moves to coupling from the
read-data nets that this ECO re-pointed, which the router took onto the
tracks beside unchanged input wires, and the partition's largest move to a
rerouted data net. The ``scan_out`` grids carry no timing change.

Layers
------

``make layer-compare`` takes the XOR of each flattened layer of both releases'
GDS (the top's includes its four partition copies):

.. list-table::
   :header-rows: 1

   * - level
     - front end (um2, shapes)
     - metal and vias (um2, shapes)
     - other (um2, shapes, texts)
     - time
   * - rgn_path
     - 6,143, 14,433
     - 2,794, 6,784
     - 268, 1,178, 5,229
     - 82 s
   * - rgn_top
     - 30,708, 72,204
     - 15,455, 34,327
     - 1,341, 5,906, 26,268
     - 285 s

The front-end differences are the new cells and the fill that moved. In its
metal-only mode the comparison fails on any front-end difference, as a later
metal fix must not have one. ``make layer-compare-fails`` shows it failing on a
copy of the partition with one buffer moved by two sites and passing a copy
with one Metal2 rectangle added.

Equivalence
-----------

The top's 1.1 RTL, synthesized as release 1.0's RTL was
(``build/release_1_1/rgn_top/synth``), is the sign-off command's reference
for its register-by-register check, which passes on both levels. The project's
equivalence run (``make release-1.1-gate``, in the tools' equivalence
checker) proves the 1.1 RTL equal to that netlist and that netlist equal to
the routed top with the spare cells left out, and the partition's RTL, which
release 1.1 does not change, equal to its synthesized netlist and to its routed
netlist without spares. An inverted flop input in the routed partition is found
different. The gate-level BIST, BIST-fault and reset runs on the routed
netlists pass, and the BIST runs read and write IDENT.
