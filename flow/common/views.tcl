source flow/common/setup.tcl
read_db $build/place/$design.odb

# the views leave the port drivers to the level above
rename set_driving_cell set_driving_cell_of_level
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_of_level set_driving_cell
source flow/common/rc.tcl
source flow/$level/clock.tcl
estimate_parasitics -placement

file mkdir $build/views
set view ${design}_[dict get $corner_suffix $corner]
write_timing_model -library_name $view $build/views/$view.lib

# the abstract closes every signal layer over the partition, routed or not
if {$corner eq "slow"} {
  set die [[ord::get_db_block] getDieArea]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
