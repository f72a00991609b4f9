# the core reset synchronizer's stages and their nets, held once the chains are stitched through them
set reset_stages [get_cells {u_clocks/u_core_reset/first_stage* u_clocks/u_core_reset/second_stage*} \
  -filter "ref_name =~ sg13g2_sdf*"]
if {[llength $reset_stages] != 2} {
  error "core reset: [llength $reset_stages] synchronizer stages found, not two"
}
set_dont_touch $reset_stages
set_dont_touch [get_nets -of_objects [get_pins -of_objects $reset_stages -filter "name == Q"]]
