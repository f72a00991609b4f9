# release 2.3: the level's own steps on the global placement
if {[file exists flow/$level/release_2_3_global_placement.tcl]} {
  source flow/$level/release_2_3_global_placement.tcl
}
