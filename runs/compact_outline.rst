Compact outline
===============

Release 2.0 lays out release 1.3's RTL in an outline 10% smaller than the one
fixed at RTL freeze: the die at most 6,264,000 um2 at an aspect of 1.39 to
1.41, each partition at most 1,292,000 um2. This record decides the
partition's macro arrangement, sizes both levels, and follows the floorplan
through placement and global routing at both levels (runs p28 to p35 and t35
to t47 of the run table, on the flow of commits 10136e8 to c821edd).

Why release 1.3's arrangement does not fit
------------------------------------------

Release 1.3's partition holds a column of four dual-port macros (702.83 x
136.97 um) on its west edge, each with its pin edge down over an 80 um
channel, and a fifth macro one channel east of the column. The partition is
therefore at least two macros and a channel wide, 1,500.78 um with the core
margins, and two partitions with a 100 um spine need a die at least 3,109 um
wide. At an aspect of 1.4 that is 6.9 mm2, so no outline at the goal holds
that arrangement.

Candidates
----------

``scripts/compact_candidates.py`` takes the macro's size from its LEF, a halo
of 2 um, the channels of each arrangement, and release 1.3's routed cell area
(432,901 um2) at 72% in the logic's own region, and finds the smallest
partition and the smallest die of each arrangement with the partitions in the
corners, a band of 313.74 um and a spine of 100 um::

  python3 scripts/compact_candidates.py $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef build/release_1_3/rgn_path/final/figures.txt

.. list-table::
   :header-rows: 1

   * - arrangement
     - least width um
     - least height um
     - least partition um2
     - least die um2
     - what limits it
   * - column of four, fifth beside (releases 1.0 to 1.3)
     - 1,505.06
     - 875.44
     - 1,324,366
     - 6,943,341
     - two macros and a channel across
   * - one column of five, pins down, 80 um channels
     - 710.39
     - 1,092.41
     - 1,381,232
     - 8,792,892
     - five macros and their channels high
   * - one column of five, pins down, 40 um channels
     - 710.39
     - 892.41
     - 1,240,798
     - 6,210,038
     - a 40 um channel carries a macro's 240 signal nets on about 130 tracks
   * - five turned macros side by side, pins east, 80 um channels
     - 1,092.41
     - 710.39
     - 1,380,593
     - 6,708,238
     - the macros' Metal4 supply pins turn horizontal, parallel to the Metal5 straps
   * - rows along the edges, every pin edge facing logic
     - 1,421.22
     - 795.44
     - 1,130,495
     - 6,216,577
     - two macros side by side across the partition

The column with 40 um channels fits on area alone, but the sign-off
command's notes on closing (IHP at size) report that stacked SRAMs with
40 um channels failed global routing, and each channel here would carry one
macro's 240 signal nets (addresses, data in and out, BIST inputs) on about
130 horizontal tracks. The turned macros would need a new macro grid, since
the straps that cross their supply pins would run along them. The rows along
the edges are the only arrangement that fits with no channel at all.

Chosen arrangement
------------------

Every macro's pins lie on its bottom edge, so each macro is flipped to face
its pins towards logic, as the reference on fixed-outline floorplanning with
macro flipping and whitespace redistribution does by wirelength (Liu et al.,
"Electrostatic-based fixed-outline floorplanning considering module flipping
and whitespace redistribution", section 2.1), and the macros stand against
the outline, where the whitespace between the outline and large blocks is
otherwise lost (section 2.3):

.. list-table::
   :header-rows: 1

   * - macro
     - place (lower left, um)
     - orientation
     - pins face
   * - ``u_chip_even``
     - 3.84, 752.22 (north-west)
     - R0
     - south, the upper band
   * - ``u_chip_odd``
     - 714.24, 752.22 (north-east)
     - R0
     - south, the east logic
   * - ``u_ctx_phase``
     - 230.40, 431.83
     - MX
     - north, the upper band
   * - ``u_ctx_est_prev``
     - 230.40, 288.00
     - R0
     - south, the lower band
   * - ``u_ctx_est_curr``
     - 3.84, 3.78 (south-west)
     - MX
     - north, the lower band

The chip banks take the north row, which they held in release 1.3, and the
three context macros face each other in pairs across two logic bands, where
the context unit's own logic sits. The pair stands 230 um off the west edge,
so that both bands open to the west as well as to the east, and 55% of the
height between the rows goes to the upper band, whose nets run on to the
visit and accumulator logic in the east (the whitespace is shared by the
demand of each band, as in section 2.5 of the reference). The pair's outline
lies on whole global-route cells (7.2 um from the origin): its west edge and
both its horizontal edges on cell boundaries, no cells in the sliver that its
east edge leaves, no cells in the cell column west of it, and half density in
the next two.

Outline
-------

``scripts/outline.py --compact`` sizes both levels from release 1.3's routed
content at one utilization of 72% (make release-2.0-outline writes
flow/release_2_0/outline.tcl):

.. list-table::
   :header-rows: 1

   * - level
     - routed content um2
     - area at 72% um2
     - area given um2
     - routed utilization
   * - partition
     - 914,234
     - 1,269,770
     - 1,273,268 (1,421.28 x 895.86 um)
     - 71.8%
   * - top, its own cells and banks
     - 736,413
     - 1,022,796
     - 1,162,765
     - 63.3%

The partition's width is set by the macro rows (1,421.22 um), and the die is
2,965.92 x 2,109.24 um = 6,255,837 um2 at an aspect of 1.406, against
6,960,367 um2 for release 1.3 (10.1% less). The spine is 115.2 um (16 router
cells) and the band 309.6 um (43), and the south-west partitions stand 4.32
and 4.14 um off the core's edge, so that both edges of the spine and of the
band fall on router cell boundaries (1,425.6, 1,540.8, 900.0 and 1,209.6 um).
A band of 316.8 um was tried and takes the aspect to 1.411 within the area
goal, so it was dropped.

The area of each level:

.. list-table::
   :header-rows: 1

   * - part
     - partition um2
     - top um2
   * - macros with halos
     - 498,208
     - 215,343 (banks)
   * - the other level's blocks
     - 0
     - 5,093,071 (four partitions)
   * - band
     - 0
     - 918,249, with the 22,500 um2 keep-out
   * - spine's arms
     - 0
     - 206,406
   * - core margins
     - 17,460
     - 38,111
   * - placed cells at the routed layout (p35, t47)
     - 427,202
     - 539,321
   * - channels
     - none
     - none

Track supply
------------

The partition's pin edges keep release 1.3's pins: 67 on the east edge
within 141 um, and 279 on the south edge. Release 1.3's south row now reaches
over the top's antenna banks, which end 853.4 um into the partitions beside
them, so the part of the row west of its widest gap (94 um, inside the
estimate bus) moves 65.76 um east to begin at 867.84 um. The pins keep their
edges and their order. The south row then spans 531 um on Metal2 and Metal4,
whose 2,200 vertical tracks the 279 nets use at 13%.

At the top, the spine's 16 router cells give 22 to 31 vertical tracks each
after the reserves (22 to 24 where a TopMetal1 strap's vias stand), about 440
across the spine. Release 1.3's global route counted 363 nets across the
north mouth and 312 across the south (record "Top global route overflow at
the spine's mouths"), which puts the mouths at 83% and 71% before any cell
near them takes a track. The mouths are therefore kept thin of cells: within
57.6 um of the spine in the band and 86.4 um into the arms, cells are held to
30% density. The top places at a target density of 0.85: at 0.75 the
combiner spread from the crossing into the south arm (t39), which the streams
fill.

Power grid
----------

Both levels keep release 1.3's grid: TopMetal1 straps of 4 um at a 60 um
pitch in the partition, Metal5 straps of 2 um at a 40.32 um pitch over its
macros, and TopMetal2 straps of 6 um at a 60 um pitch at the top. The top's
straps are 5% shorter in each direction, and its current 6% denser, so the
drop fed at the straps' ends was estimated at about release 1.3's 1.417%,
against the 1.5% limit. The sign-off runs measure it.

Placement and global route
--------------------------

The partition's first floorplan (p28) put the pair against the west edge.
Its global route overflowed by 481 tracks, 236 of them in the upper band's
mouth at the pair's east end, where the nets of ``u_chip_even`` and
``u_ctx_phase`` leave the band, and 236 along the west edge, where 15 nets
between the bands squeezed past the pair on 9 tracks. Moving the pair 180 um
off the west edge and giving the upper band 55% took it to 1 track (p29).
The last single tracks sat in the cell columns beside the pair's corners,
cut to slivers by its edges (p30 to p33), and went with the pair's outline on
cell boundaries and the blockages beside it (p34). The partition's global
routes then end with no overflow in every stage, with no allowance.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - groute overflow
     - route stage overflow
   * - p28
     - pair against the west edge, bands equal
     - 481
     - not run
   * - p29
     - pair 180 um off the west edge, upper band 55%
     - 1
     - 3
   * - p33
     - pair on cell boundaries, no cells in its east sliver
     - 0
     - 1
   * - p34
     - no cells in the column west of the pair, half density in the next two
     - 0
     - 0

The top's first run (t35) overflowed by 82 tracks, most of them where the
partitions' south rows met the antenna banks, which the moved pins cleared
(t36, 55). Putting the spine's and the band's edges on cell boundaries took
the spine's mouths from sliver columns to whole ones but the first placement
then crowded the north mouth (t37, 255). The thin mouths, the combiner held
in the band and the reserves below took it to 2 (t44):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - groute overflow
   * - t35
     - first floorplan
     - 82
   * - t36
     - partition pins east of the antenna banks
     - 55
   * - t37
     - spine 115.2 um and band 309.6 um on cell boundaries
     - 255
   * - t38
     - mouths at 40% density
     - 36
   * - t39
     - Metal2 reserve 0.2 to 0.1
     - 31
   * - t40
     - top density 0.75 to 0.85
     - 6
   * - t41
     - mouths at 30%, 86.4 um into the arms
     - 0 (route stage 6)
   * - t43
     - strip on cell boundaries, Metal3 reserve 0.3 to 0.2
     - 2
   * - t45
     - no cells in the first cell row of the band's edges (dropped)
     - 8
   * - t47
     - banks' pin edges 0.3 um into the strip, partitions' clock 0.18 ns earlier
     - 2 (route stage 4)

The reserves follow what the detailed router filled at the mouths of
release 1.2's routed top (15 of 15 Metal2 tracks without a violation), and
the detailed router ends with no violation at every stage of t47.

Edges left at the top
---------------------

The top's global routes end with single tracks in every stage: 2 at the
groute stage, 4 in the route stage before and after its repairs, 2 after the
routed-layout repairs and 4 after the sizing recovery (t47). Each is one
track over, in one of five areas that ``flow/rgn_top/release_2_0.tcl``
names, and any edge outside them, or any edge two tracks over, or more than
12 in all, stops the flow:

.. list-table::
   :header-rows: 1

   * - area (um)
     - edges seen
     - cause
     - tried
   * - spine's south arm, 648 to 900
     - 1 to 2 vertical, at y 727 to 742
     - the stream wires to the lower partitions' spine-edge ports, the south
       ports' wires and the clock, beside the arm's cells below the thin mouth
     - thinner mouths (t41), Metal2 reserve (t39)
   * - spine's north arm, 1,209.6 to 1,461.6
     - 0 to 1 vertical
     - the receiver streams and the splitters' queues above the mouth
     - as above
   * - band at the crossing, north and south rows
     - 1 to 2 horizontal, at y 1,137 to 1,202
     - the upper partitions' sum and symbol wires turning into the band at
       the combiner
     - mouth width 43.2 to 57.6 um (t44), empty first rows (t45, worse)
   * - antenna strip at the banks' gap, x 417.6 to 504
     - 1 to 3 horizontal
     - the banks' read and write data in the strip, one router row lower
       than release 1.3's
     - strip edges on cell boundaries, Metal3 reserve (t43)

A wider band (316.8 um) would add a router row at the crossing and in the
strip, but takes the aspect out of its range within the area goal.

Not checked
-----------

* The power estimate at placement (record "Power at placement") was run on
  the chosen floorplan only (204.12 mW for the chip, against 203.37 mW for
  release 1.3's placed layouts), not on the rejected ones.
* The drop estimate above is a scaling of release 1.3's figures, not a run.
* The track counts across the mouths are release 1.3's; release 2.0's nets
  across them were not counted.
