source flow/common/setup.tcl
read_db $build/route/$design.odb
read_sdc $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
file mkdir $build/post

# the routed wires, as sign-off extracts them at its slow and fast corners
foreach name $corners {
  read_spef -corner $name $build/post/${design}_$name.spef
}
set stage post
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/post/before_limits.rpt
report_worst_slack -max
report_worst_slack -min

# electrical limits and hold on the extracted wires; only new and resized cells move
# and only their nets are routed again
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# the held test ports switch between modes, so their nets are repaired as switching ones
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $post_slew_margin -cap_margin $post_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
# only the ends under the margin get hold cells, since padding the others for crosstalk,
# which sign-off does not time, put hundreds of cells into full rows, some far from their nets
repair_timing -hold -hold_margin $post_hold_margin -hold_missed_only

# a hold buffer can land at the far end of a long wire, so slew is repaired once more
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $post_slew_margin -cap_margin $post_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

# release steps after the repairs on extracted wires, with the unchanged cells still locked
release_stage post

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
file delete -force $build/post/congestion.rpt
global_route -congestion_report_file $build/post/congestion.rpt {*}$congestion_allowance
check_congestion $build/post/congestion.rpt
detailed_route -output_drc $build/post/drc.rpt -droute_end_iter $route_iterations -or_seed 1 -verbose 1
check_antennas -report_file $build/post/antenna.rpt

write_db $build/post/$design.odb
