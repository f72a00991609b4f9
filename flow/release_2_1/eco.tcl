if {[file exists flow/$level/release_2_1_eco.tcl]} {
  source flow/$level/release_2_1_eco.tcl
}
