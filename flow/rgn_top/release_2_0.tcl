source flow/rgn_top/release_1_3.tcl

# floorplan: release 1.3's pins, moved with the spine and the band of the new outline
set pin_table_spine_left 1504.80
set pin_table_height 2233.98
set gcell 7.2
set mouth_reach_band 57.6
set mouth_reach_arm 86.4
set mouth_density 30

# global routing: every stage ends within capacity, or stops, but for single tracks in the areas
# below, each traced in the record "Compact outline" (x0 y0 x1 y1 um): the spine's arms beside
# its mouths, the band's rows at the crossing, and the antenna strip at the banks' gap
set congestion_allowance {}
set congestion_areas {
  {1418.4 648.0 1548.0 900.0}
  {1418.4 1209.6 1548.0 1461.6}
  {1296.0 1101.6 1670.4 1209.6}
  {1296.0 900.0 1670.4 1008.0}
  {417.6 1015.2 504.0 1094.4}
}
set congestion_edges 12

# global route: Metal2 keeps a reserve of 0.1 and Metal3 of 0.2, since the detailed router filled
# 15 of a cell's 15 Metal2 tracks at the spine's mouths of the routed top without a violation
# (record "Top global route overflow at the spine's mouths"), and the antenna strip between the
# banks is one cell row lower than release 1.3's, its edges now on cell boundaries
set layer_adjustments {Metal2 0.1 Metal3 0.2 Metal4 0.0 Metal5 0.15 TopMetal1 0.1}

# placement: the top's own area is 63% full against release 1.3's 60%, and at 0.75 the combiner
# spread from the crossing into the spine's south arm, whose vertical tracks the streams fill
set place_density 0.85

# clock trees: with release 1.3's offset of 0.30 ns the partitions' registers arrived 0.19 ns after
# the top's in flat timing (all registers 2.057 to 2.469 ns at slow, 0.412 ns), so the partitions'
# clock pins are aimed 0.18 ns earlier
set partition_clock_offset_2_0 0.12
