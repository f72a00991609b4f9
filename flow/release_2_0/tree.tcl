source flow/release_1_3/tree.tcl

# the partitions' registers aimed at the top's own again, with release 2.0's offset
if {[info exists partition_clock_offset_2_0]} {
  foreach block $blocks {
    set_clock_latency $partition_clock_offset_2_0 [get_pins -of_objects [get_cells -filter "ref_name == $block"] \
      -filter "name == core_clk"]
  }
}
