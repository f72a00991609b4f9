source flow/release_2_0/place.tcl

if {[file exists flow/$level/release_2_1_place.tcl]} {
  source flow/$level/release_2_1_place.tcl
}
