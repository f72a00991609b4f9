# In capture test_clk clocks both trees, and the paths between them, which func leaves
# without a hold check, are same-clock paths. Both modes are timed side by side from here
# on, so that the stage's hold repair mends capture too and holds each cell it adds to
# func's setup.
set capture_sdc sdc/${design}_capture.sdc
if {![file exists $capture_sdc]} {
  error "capture hold: $design has no capture constraints ($capture_sdc)"
}
# after routing the stage has read the extracted wires of each corner, which capture
# reads again under names of its own; after the tree both modes take estimates
set capture_routed [expr {[info exists stage] && $stage eq "post"}]

# func in a mode of its own, on the session's corners; this replaces the default mode
set_mode func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# capture on the same libraries and wires
set_mode capture
foreach name $corners {
  set libraries [list $platform/lib/sg13g2_stdcell_[dict get $corner_suffix $name].lib]
  foreach sram $srams {
    lappend libraries $kit/sg13g2_sram/lib/${sram}_[dict get $sram_suffix $name].lib
  }
  foreach block $blocks {
    lappend libraries $root/$block/views/${block}_[dict get $corner_suffix $name].lib
  }
  if {$capture_routed} {
    read_spef -name capture_$name $build/post/${design}_$name.spef
    define_scene capture_$name -mode capture -liberty $libraries -spef capture_$name
  } else {
    define_scene capture_$name -mode capture -liberty $libraries
  }
}
read_sdc $capture_sdc
set_propagated_clock [all_clocks]
set_mode func
if {!$capture_routed} {
  estimate_parasitics -placement
}

# capture hold before the repair
foreach name $corners {
  set paths [find_timing_paths -path_delay min -scenes capture_$name -group_path_count 1 -sort_by_slack]
  puts "capture hold at $name: [get_property [lindex $paths 0] slack]"
}
