source flow/common/setup.tcl
read_db $build/cts/$design.odb
read_sdc $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
file mkdir $build/route

# global route, with diodes where a net breaks the antenna rules
global_route -congestion_report_file $build/route/congestion.rpt -verbose
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
global_connect
estimate_parasitics -global_routing
set stage route
report_worst_slack -max
report_worst_slack -min

# detailed route
detailed_route -output_drc $build/route/drc.rpt -droute_end_iter $route_iterations -or_seed 1 -verbose 1
check_antennas -report_file $build/route/antenna.rpt

write_db $build/route/$design.odb
write_def $build/route/$design.def
