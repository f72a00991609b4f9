Partition channels and the SRAM read path
=========================================

The partition's five macros stand as a column of four on the west edge with
80 um channels between them and the fifth at the east end of the north edge,
all at R0 with their pins facing down. The first placement (p01) met timing
with 0.157 ns to spare at ideal clocks, and the worst path was an SRAM read::

  u_chip_even/u_macro/A_DOUT[13]   5.600   5.600 ^
  rebuffer6242/Y (sg13g2_inv_8)    0.081   5.680 v
  rebuffer6243/Y (sg13g2_inv_8)    0.085   5.766 ^
  u_chip_even/read_data[13]/D      0.041   5.807 ^
  library setup time              -0.352
  slack                            0.157

The read registers already stand within 20 um of their pins. The clock to
output of 5.33 ns with the 5% derate and the scan flop's setup leave no more
than about 0.36 ns, so the 325 ps target needs the macros clocked ahead of
their read registers, which the architecture allows up to about 0.4 ns.
``flow/rgn_path/clock.tcl`` sets that lead at 0.30 ns as ideal latency on the
macros' clock pins until the tree is built. With it (p02) the read paths have
0.435 ns or more.

Global routing of p02 overflowed by 3,498 at the east mouths of the channels,
mostly horizontal on Metal3 (capacity 20, usage 32 in the worst gcells). The
placer had filled the channels with context logic, whose nets leave through
the same mouth as the macros' own escape nets (200 to 232 for each macro).

A partial placement blockage at 30% over each channel (p03) pushed the read
registers away from their pins and made matters worse: 14,653 overflow and
-1.62 ns at global route. In p04 each channel keeps four rows under the pin
edge for the macro's own registers, and a hard placement blockage covers the
rest. Metal3's global route adjustment went from 0.4 to 0.3. Overflow fell to
479, all small vertical spots at the macros' west ends.

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS ns
     - global route WNS ns
     - overflow
     - worst SRAM path ns
   * - p01
     - 0.157
     -
     -
     - 0.157
   * - p02
     - 0.376
     - 0.323
     - 3,498
     - 0.469
   * - p03
     - -0.291
     - -1.620
     - 14,653
     - -0.291
   * - p04
     - 0.443
     - 0.426
     - 479
     - 0.443

The escape nets take 59% of the horizontal tracks in the channel under
``u_chip_even`` (232 nets, 391 tracks on Metal3 and Metal5) and 51% under the
context macros, within the 60% that the design review allows. The SRAM
figures rest on the 0.30 ns lead, which the clock tree has yet to build.
Without it the gap to 325 ps is about 0.19 ns. Hold is shown at ideal clocks
and is not judged before the tree.

West edge of the column
-----------------------

With the channel mouths relieved (see the record of the rail vias), most of
the partition's overflow (p12, 387) lay along its west edge, beside the
column. Bits 0 and 1 of the macros' data and BIST pins sit at the macros' west
ends, so their nets, and the reset buffers of the read registers next to
them, run from channel to channel in the 3.78 um between the column and the
die edge::

  net1747: rebuffer1747/Y@47,385 u_ctx_est_prev/u_macro/A_BIST_DIN[2] u_ctx_est_curr/u_macro/A_BIST_DIN[2]
  net461: rebuffer461/Y@38,381 ... u_context/previous_write_data[3]/RESET_B@59,154 ... u_ctx_est_prev/read_data[1]/RESET_B@30,378
  comment: capacity:8 usage:15 congestion:7
  bbox = (0.0000, 172.8000) - (7.2000, 180.0000)

The outline leaves the opening between the column and the fifth macro 7 um
wider than the 80 um channel, so the column now stands further east
(``column_gap``) at no cost in area, and a placement blockage keeps the gap
free of cells. At 6.24 um (p13) the opening was 82.0 um, and at 7.68 um (p14)
80.5 um. The outline of the earlier top RTL (t07) gives the smallest partition
that the outline allows, 0.48 um narrower, where a fixed gap of 7.68 um left
no room for the fifth macro and the floorplan stopped. The gap is therefore
now taken from what the channel can spare, up to ``column_gap``: 7.26 um at
the present outline and 6.78 um at the smallest, both with an opening of
80.5 um.

.. list-table::
   :header-rows: 1

   * - run
     - partition overflow
     - partition global route WNS ns
     - top overflow
     - top global route WNS ns
   * - p12, t13
     - 387
     - 0.571
     - 114
     - 0.377
   * - p13, t14
     - 130
     - 0.597
     - 70
     - 0.872
   * - p14, t15
     - 87
     - 0.580
     - 72
     - 0.882
   * - p16, t17 (gap from the channel, Metal4 at 0.15)
     - 7
     - 0.489
     - 37
     - 0.626
   * - p17, t18 (the same on the RTL of t07)
     - 5
     - 0.559
     - 6
     - 0.885

What is left in the partition lies at the west edge beside the channel
between the two estimate macros (y 150 to 300 um) and at the east mouth of
that channel. Most of those nets are the BIST data of the lowest bits, which
reach the same pin of every macro in the column and so pass the channels'
ends, and the write data that the estimate update sends to both macros.
