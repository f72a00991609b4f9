source flow/$level/release_1_3_tree.tcl

# the partitions' registers are aimed at the top's own, so their clock pins come later than the
# views' insertion delay alone would place them
if {[info exists partition_clock_offset]} {
  foreach block $blocks {
    set_clock_latency $partition_clock_offset [get_pins -of_objects [get_cells -filter "ref_name == $block"] \
      -filter "name == core_clk"]
  }
}

# every clock gate at its register group, so that its branch starts among its registers
source flow/common/gate_placement.tcl

# the level's settings may narrow the cells and the slew at the leaves
if {[llength $clock_cells]} {
  lappend tree_options -buf_list $clock_cells
}
if {$clock_max_slew > 0} {
  lappend tree_options -max_slew $clock_max_slew
}
