source flow/common/setup.tcl
read_db $build/eco/$design.odb
read_sdc $::env(SDC)
source flow/common/rc.tcl
source flow/$level/clock.tcl

file mkdir $build/groute
file delete -force $build/groute/congestion.rpt
global_route -congestion_report_file $build/groute/congestion.rpt {*}$congestion_allowance -verbose
check_congestion $build/groute/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

set summary [open $build/groute/$design.rpt w]
puts $summary "wns [format %.3f [sta::worst_slack -max]]"
puts $summary "tns [format %.3f [sta::total_negative_slack -max]]"
close $summary
