# the top's timing model of a routed build at one corner, with the layout tool timing the inputs
# of a gate that carry one signal one by one (JOINT_INPUTS 0) or as switching together (1, its
# default, which the views use); the project's view script writes the views themselves
source flow/common/setup.tcl
read_db $build/final/$design.odb
rename set_driving_cell set_driving_cell_of_level
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_of_level set_driving_cell
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
read_spef $build/final/${design}_$corner.spef
set_joint_inputs $::env(JOINT_INPUTS)
write_timing_model -library_name ${design}_[dict get $corner_suffix $corner] $::env(OUT)
