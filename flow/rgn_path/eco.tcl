# electrical limits, then setup by sizing up and buffering, with no logic rebuilt;
# hold waits for the tree, since the macros' ideal clock lead makes every write
# into them look short

# each repair runs only where a limit or a path fails, since otherwise both
# still buffer nets for crosstalk or hold, which this stage leaves to the tree
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
if {$electrical > 0} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
}
if {[sta::worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -sequence size,buffer -skip_size_down
}
