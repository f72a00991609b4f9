Rail vias under the TopMetal1 straps
====================================

After the stream pins were banded, the top's remaining overflow (t11, 815)
was vertical, in the south arm of the 146 um spine. The congestion report
showed that a few gcell columns there had far less room than the rest::

  capacity:5   usage:8   bbox = (1591.2000, 986.4000) - (1598.4000, 993.6000)
  capacity:7   usage:12  bbox = (1562.4000, 1000.8000) - (1569.6000, 1008.0000)
  capacity:18  usage:21  bbox = (1512.0000, 972.0000) - (1519.2000, 979.2000)

Those columns lie under the TopMetal1 straps, which stand every 30 um (VDD
and VSS, each at a 60 um pitch), four of them in the spine. Each strap joined
every Metal1 rail below it by a stack of vias ten cuts wide, 4 um of metal on
Metal2 to Metal5 at every row. Such a stack closes about nine Metal2 and nine
Metal4 tracks along the whole spine, so the four stacks took about 13% of the
spine's vertical tracks, in the direction that the stream nets need. The
partition has the same stacks at its channel mouths, where the congestion
report gave capacity 7 against 18 beside them.

The rail vias now have at most two columns of cuts at both levels
(``rail_via_columns``), which frees about seven tracks a layer at each
stack. The technology LEF allows 0.4 mA a cut, so a stack of two cuts may carry
0.8 mA, and it feeds 60 um of one rail, about eight cells. The straps
themselves and the TopMetal2 grid are unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - Metal2 / Metal4 capacity at the top
     - top overflow
     - top global route WNS ns
     - partition overflow
     - partition global route WNS ns
   * - t11, p10
     - 117,479 / 163,935
     - 815
     - 0.888
     - 471
     - 0.591
   * - t13, p12
     - 132,076 / 186,317
     - 114
     - 0.377
     - 387
     - 0.571

The top's worst path at global route is now the select of a symbol queue's
head register, which the placement repair buffered as a chain of five
``sg13g2_buf_1`` cells, each driving eight of the 64 muxes. It still meets
timing by 0.377 ns. The placed slack (0.890 ns) did not change.

The top's remaining overflow sits where the band meets the south arm of the
spine, and the partition's along its west edge (see the record of the stream
pins). Static IR drop with the thinner stacks has not been analysed yet, and
the early sign-off runs, which passed on both levels, do not judge the grid.
