if {[file exists flow/$level/release_2_1_finish.tcl]} {
  source flow/$level/release_2_1_finish.tcl
}
