# release 2.4 is laid out as release 2.3, with the partitions' clock pins aimed by the level's
# own offset (flow/rgn_top/release_2_4.tcl)
source flow/release_2_3/tree.tcl

if {[info exists partition_clock_offset_2_4]} {
  foreach block $blocks {
    set_clock_latency $partition_clock_offset_2_4 [get_pins -of_objects [get_cells -filter "ref_name == $block"] \
      -filter "name == core_clk"]
  }
}
