source flow/common/setup.tcl
read_db $build/cts/tree.odb
set_dont_use $::env(DONT_USE_CELLS)
source flow/common/rc.tcl

# port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $build/cts/latency.rpt
report_clock_skew -digits 3 > $build/cts/skew.rpt

# electrical limits, setup, then hold at the fast corner
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
  repair_design
}
repair_timing -setup -setup_margin $cts_setup_margin -sequence size,buffer -skip_size_down
repair_timing -hold -hold_margin $cts_hold_margin

# release steps after the repairs
release_stage cts

detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_db $build/cts/$design.odb
write_def $build/cts/$design.def
write_verilog $build/cts/$design.v
set stage cts
source flow/common/report.tcl
