source flow/common/setup.tcl
read_db $build/final/$design.odb

# the views leave the port drivers to the level above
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

file mkdir $build/views
set view ${design}_[dict get $corner_suffix $corner]
write_timing_model -library_name $view $build/views/$view.lib

# the abstract closes every signal layer over the partition
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
