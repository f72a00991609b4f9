source flow/rgn_top/release_2_0.tcl

# core reset at the centre of the copies' core_rst_n pins: the synchronizer, its bypass mux, one
# driver for each copy and the head of the top's own reset tree
# the bypass mux drives only the five buffers beside it
set reset_bypass_cell sg13g2_mux2_2
# each copy's driver takes about 480 um of wire to its pin
set reset_driver_cell sg13g2_buf_8
# the head drives two gates of the top's reset tree, which the repairs buffer onwards
set reset_head_cell sg13g2_buf_4
# height of the stripes in which the scan chains are stitched by location, as the stitching sets it
set reset_scan_stripe 40.0
# how far the group may move along its rows to find free sites
set reset_search_reach 100.0

# global routing: release 2.0's areas, with the antenna strip taken from the banks' gap to the
# west end of its edges seen, x 381.6, since the banks' data wires fill the strip along bank 0 too
set congestion_areas {
  {1418.4 648.0 1548.0 900.0}
  {1418.4 1209.6 1548.0 1461.6}
  {1296.0 1101.6 1670.4 1209.6}
  {1296.0 900.0 1670.4 1008.0}
  {381.6 1015.2 504.0 1094.4}
}
