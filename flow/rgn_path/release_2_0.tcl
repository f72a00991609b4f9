source flow/rgn_path/release_1_3.tcl

# floorplan: release 1.3's pins, from a partition of this width, moved with the south-east corner
set pin_table_width 1500.96
set gcell 7.2

# the top's antenna banks reach 853.4 um into the partitions beside them: the south pins begin
# two global-route cells beyond
set south_pins_from 867.84

# the band over the pair takes the pins of u_chip_even and u_ctx_phase, whose nets run on to the
# visit and accumulator logic in the east
set pair_offset 230.0
set pair_strip 21.6
set upper_band_share 0.55

# global routing: every stage ends within capacity, or stops
set congestion_allowance {}
