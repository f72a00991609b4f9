set design rgn_top
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist}
set blocks {rgn_path}

# floorplan
set site CoreSite
set partition_orientation {u_path0 R0 u_path1 MY u_path2 MX u_path3 R180}
set antenna_banks {u_ant_bank0 u_ant_bank1 u_ant_bank2 u_ant_bank3}
set antenna_gap 20.16
set keepout_size 150.0
set keepout_from_west 0.35
set macro_halo 4.0

# pins
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}
set pins_west {ant_*}
set pins_north {chip_* sym_* est_*}
set pins_south {ahb_* test_mode scan_* core_clk core_rst_n fabric_clk fabric_rst_n test_clk}

# layers
set signal_layers Metal2-TopMetal1
set supply_pin_layer TopMetal2

# grid
set rail_width 0.44
set rail_via_columns 2
set metal5_width 2.0
set metal5_pitch 40.32
set topmetal1_width 4.0
set topmetal1_pitch 60.0
set topmetal2_width 6.0
set topmetal2_pitch 60.0

# placement
# above the level's utilization, so that the logic around the crossing stays in the band: at 0.65
# the combiner's sum registers spread into the spine's arms, whose vertical tracks the streams
# and the partitions' spine-edge ports already fill
set place_density 0.75
set tie_separation 0
set place_slew_margin 20
set place_cap_margin 20
set scan_chains 4

# global route
# the reserves on the vertical layers follow the routed top: in the spine's mouths the detailed
# router filled up to 15 of a gcell's 15 Metal2 tracks and put up to 18 wires on Metal4, which has no pins
set layer_adjustments {Metal2 0.2 Metal3 0.3 Metal4 0.0 Metal5 0.15 TopMetal1 0.1}

# eco
set eco_slew_margin 0
set eco_cap_margin 0
set eco_setup_margin 0.0

# clock trees
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.15
set cts_setup_margin 0.05
set cts_hold_margin 0.1

# routing
set route_slew_margin 40
set route_cap_margin 20
set route_setup_margin 0.05
set route_hold_margin 0.1
set antenna_margin 10
set route_iterations 64

# repairs on the routed layout
set post_slew_margin 40
set post_cap_margin 20
# the top's port budgets count from the mean clock arrival at its own registers, which at the
# fast corner lies about 75 ps later than the mean over both levels that flat timing reads
set post_hold_margin 0.1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
