set design rgn_path
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist}
set blocks {}

# floorplan
set site CoreSite
set core_margin 3.78
set macro_channel 80.0
set column_gap 8.0
set macro_column {u_chip_even u_ctx_phase u_ctx_est_prev u_ctx_est_curr}
set macro_beside u_chip_odd
set macro_halo 2.0
set register_rows 4

# pins: near the corner that faces the die centre in the north-west instance
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}
set pin_spacing 4

# streams in bands along the spine and the band, each band ending at its distance
# from the corner, so that the top's queue for a stream faces that stream's pins;
# the symbol and estimate buses face the band, whose height has the tracks that
# the spine lacks, and end short of the top's antenna banks, which abut the edge
# from 870 um out
set pins_east {
  {time_* cfg_*} 40.0
  {chip_*} 160.0
}
set pins_south {
  {sum_* bist_* run_ready scan_* test_mode core_clk core_rst_n} 280.0
  {sym_*} 450.0
  {est_*} 620.0
}

# layers
set signal_layers Metal2-Metal5
set supply_pin_layer TopMetal1

# grid
set rail_width 0.44
set rail_via_columns 2
set metal5_width 2.0
set metal5_pitch 40.32
set topmetal1_width 4.0
set topmetal1_pitch 60.0

# placement
set place_density 0.65
set tie_separation 0
set place_slew_margin 20
set place_cap_margin 20
set scan_chains 3

# global route
set layer_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15}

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
set post_hold_margin 0.05
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
