Top global route overflow at the spine's mouths
===============================================

The top's global route had ended with overflow in every run since the spine
was narrowed (t25, 1,549 tracks in the route stage), and it runs with
congestion allowed. On the flow and netlist of this record's first run (t26)
the groute stage overflowed by 449 tracks, and the route stage's global route
by 601 before its repairs and 614 after them.

Where the overflow lies
-----------------------

The router's gcells are 7.2 um square, 15 Metal2 pitches, from the die's
origin (``GCELLGRID X 0 DO 432 STEP 7200`` in the routed DEF). Neither the
grid's origin nor its size can be set: ``global_route -grid_origin`` only
moves the written guides, and a grid put into the database before routing
is replaced. Of t26's 449 tracks, 433 were on vertical edges, across the
whole width of the spine and within 70 um of the band's edges, most of them
in the arms::

  Vertical   capacity:20 usage:27 congestion:7  bbox = (1591.2000, 1267.2000) - (1598.4000, 1274.4000)
  Vertical   capacity:20 usage:26 congestion:6  bbox = (1562.4000, 950.4000) - (1569.6000, 957.6000)
  Vertical   capacity:23 usage:28 congestion:5  bbox = (1504.8000, 1267.2000) - (1512.0000, 1274.4000)

The band's edges do cut gcell rows: the lower edge (960.12 um) leaves 4.68
um of row 133 to the band, the upper edge (1,273.86 um) leaves 6.66 um of
row 176. Those rows carried 78 of the 449 tracks, and the spine's own gcells
lie outside the partitions, so their vertical capacity does not depend on
where a partition's edge falls. Moving the partitions so that both band edges
lie on the grid (band 302.4 um high) raised the overflow to 2,095 at the same
place, against 427 for the same flow unmoved (the flow as it stood just
before t26), so the cut rows are not the cause.

Cause
-----

Above and below the band only the 106 um spine is open to the top's wires,
about 350 tracks wide after the reserves. At the groute stage of t26, 416
nets crossed the line y = 1,274.4 um inside the spine and 404 crossed
y = 957.6 um. The receiver streams, the splitters' queues, the timebase,
the configuration and the scan nets account for 253 and 231 of them and
belong there. The rest came from the combiner: the registers of the
partitions' sum buses (87 nets from ``u_path0`` and ``u_path1``, 104 from
``u_path2`` and ``u_path3``) and their logic sat in the arms, beside the
corner where the sum pins are. At a target density of 0.65, close to the
top's utilization, the placer spread the crowded logic around the crossing
into the arms, which were 48% full against 61% at the crossing.

The reserves on the vertical layers were also below what the detailed router
uses there. In the routed top of t25, which had no violation, the spine's
gcells near the band held up to 15 Metal2 wires (90th percentile 13) of the
15 tracks, and up to 18 Metal4 wires (90th percentile 17), routed at the
layer's minimum pitch off its 0.48 um tracks. The global router allowed 10
Metal2 and 12 Metal4 tracks.

Fix
---

The top now places at a target density of 0.75, so the combiner's registers
stay in the band. The nets across the mouths fell to 363 and 312, with 47
and 54 sum nets. The top's global routing reserves are 0.2 on Metal2 and none
on Metal4, which gives 12 and 15 tracks a gcell, within what the detailed
route filled. Metal3, Metal5 and TopMetal1 keep 0.3, 0.15 and 0.1.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - groute overflow
     - groute WNS ns
     - route stage overflow, before / after repair
     - route stage WNS ns
   * - t26
     - none (density 0.65, Metal2 0.3, Metal4 0.15)
     - 449
     - 0.886
     - 601 / 614
     - 0.64
   * - t27
     - density 0.75
     - 79
     - 0.671
     - 112 / not run
     - 0.60
   * - t28
     - and Metal2 0.2, Metal4 none
     - 6
     - 0.885
     - 10 / 9
     - 0.77

The route stage's figures come from its global route and repairs alone, run
on the clock tree's database without detailed routing. Two more placements of
each, drawn with ``global_placement -random_seed`` 2 and 3, gave 554 and 473
at the groute stage (780 and 636 in the route stage) before the change, and 2
and 20 (2 and 22) after it. With only the density and Metal4 changed, the
three placements gave 20, 15 and 9 (18, 21 and 19). The reserves alone, on
t25's placement, left 383 of its 1,561.

Before and after, from the groute stage (``make congestion-pictures``),
yellow for one track, orange for two and red for three or more:

.. image:: rgn_top_congestion_before.png
   :alt: t26, overflow at both mouths of the spine

.. image:: rgn_top_congestion_after.png
   :alt: t28, single tracks beside the keep-out and at the lower band edge

What is left
------------

Every remaining edge is one track over:

.. list-table::
   :header-rows: 1

   * - gcells
     - tracks (groute, route)
     - cause
   * - column 140, y 1,044 to 1,123 um
     - 5, 5
     - the keep-out's west edge (1,015.68 um) leaves 0.48 um of gcell column 141 outside it, where a cell's pin lands in a gcell with no horizontal capacity
   * - (1,497.6, 957.6) um
     - 1, 0
     - row 133, cut by the lower partitions' edge, has 15 tracks instead of 25 at the spine's corner
   * - row 176 in columns 209, 213, 217, 221 and 223
     - 0, 5
     - the first row of the north arm, where the TopMetal1 straps' rail vias (1,503.84 to 1,593.84 um) and the spine's east edge (5.28 um of column 223) leave 18 to 24 tracks

Congestion stays allowed in the groute and route stages and after the
routed-layout repairs: without it the router stops on these tracks
(``GRT-0116``), and the other placements leave up to 22 of them.

Tried and not kept, on the flow just before t26 (427): a blockage of 30%
density over both arms (1,087, moved to horizontal edges in the band east of
the crossing) and a full blockage over the first 100 um of each arm (1,999,
the logic moved further into the arms). With the new reserves at a density
of 0.65, 2 um TopMetal1 straps gave 18 against 11. On t28's flow, the
keep-out's placement blockage widened to whole gcells gave 15, 7 and 16 on
the three placements, against 6, 2 and 20.

Not checked: detailed routing and its run time with the smaller Metal2
reserve (the sign-off command's notes on closing, IHP at size, report that a
crowded Metal2 slows it), timing and hold after detailed routing, and the
sign-off run. The partition, the outline, the floorplan (``make
ci-floorplan`` passed) and the power grid are unchanged.

Closure run
-----------

The closure run (layouts of commit c633271) routed the top with these
settings. Its groute stage ended with 37 tracks on 34 gcell edges, and its
route stage with 10 before and 9 after the repairs, each one track over:

.. list-table::
   :header-rows: 1

   * - gcells (route stage, after repairs)
     - capacity
     - cause
   * - five in column 140, y 1,044 to 1,094 um
     - 0
     - the keep-out's west edge, as above
   * - (475.2, 1,087.2) and (475.2, 1,123.2) um
     - 22
     - the band's west part, in the strip between the antenna banks; not
       analysed further
   * - (1,648.8, 1,245.6) and (1,605.6, 1,267.2) um
     - 22 and 18
     - the band's north edge beside the spine, as the first row of the north
       arm above

Detailed routing ended with no violation, the route stage's global route was
within the allowance on these nine tracks only, and the top's sign-off run
passed (routing, drc). The detailed router's run time did not grow: the whole
top flow from the floorplan took about a minute.
