source flow/common/setup.tcl
read_db $build/cts/$design.odb
read_sdc $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
file mkdir $build/route

# global route, then setup and hold on its wires
# congestion stays allowed, where the release allows it, because single tracks still overflow at the top, in the first gcell row
# of the spine's arms and where the keep-out's and the partitions' edges cut a gcell
file delete -force $build/route/congestion.rpt
global_route -congestion_report_file $build/route/congestion.rpt -verbose {*}$congestion_allowance
check_congestion $build/route/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -case_ports -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin -sequence size,buffer -skip_size_down
repair_timing -hold -hold_margin $route_hold_margin

# release steps after the repairs on global routes
release_stage route

detailed_placement
file delete -force $build/route/congestion_repaired.rpt
global_route -end_incremental -congestion_report_file $build/route/congestion_repaired.rpt {*}$congestion_allowance
check_congestion $build/route/congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# diodes where a net breaks the antenna rules
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
global_connect

# detailed route
detailed_route -output_drc $build/route/drc.rpt -droute_end_iter $route_iterations -or_seed 1 -verbose 1
check_antennas -report_file $build/route/antenna.rpt

write_db $build/route/$design.odb
write_def $build/route/$design.def
