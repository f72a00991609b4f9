source flow/rgn_top/release_1_3.tcl

# floorplan: release 1.3's pins, moved with the spine and the band of the new outline
set pin_table_spine_left 1504.80
set pin_table_band_bottom 960.12
set pin_table_height 2233.98
set mouth_reach_band 43.2
set mouth_reach_arm 86.4
set mouth_density 30

# global routing: every stage ends within capacity, or stops
set congestion_allowance {}

# global route: the spine's arms are 16 cells wide, one less than release 1.3's; Metal2 keeps
# a reserve of 0.1, since the detailed router filled 15 of a cell's 15 Metal2 tracks at the mouths
# of the routed top without a violation (record "Top global route overflow at the spine's mouths")
set layer_adjustments {Metal2 0.1 Metal3 0.3 Metal4 0.0 Metal5 0.15 TopMetal1 0.1}

# placement: the top's own area is 63% full against release 1.3's 60%, and at 0.75 the combiner
# spread from the crossing into the spine's south arm, whose vertical tracks the streams fill
set place_density 0.85
