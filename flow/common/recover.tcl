source flow/common/setup.tcl
source flow/$level/release_1_3_recover.tcl
read_db $build/post/$design.odb
read_sdc $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
file mkdir $build/recover

# the routed wires, as sign-off extracts them
foreach name $corners {
  read_spef -corner $name $build/recover/${design}_$name.spef
}

proc recover_figures {file} {
  set handle [open $file w]
  puts $handle "wns [format %.3f [sta::worst_slack -max]]"
  puts $handle "hold [format %.3f [sta::worst_slack -min]]"
  puts $handle "setup_endpoints [sta::endpoint_violation_count max]"
  puts $handle "hold_endpoints [sta::endpoint_violation_count min]"
  puts $handle "slew [sta::max_slew_violation_count]"
  puts $handle "capacitance [sta::max_capacitance_violation_count]"
  puts $handle "fanout [sta::max_fanout_violation_count]"
  close $handle
  puts "$file: [string map {\n {, }} [string trim [read [open $file]]]]"
}
recover_figures $build/recover/before.txt
set setup_before [sta::worst_slack -max]

# the clock network and the hold cells keep their cells, so that the trees keep their skew and
# no end loses the hold delay that the repairs gave it
set kept [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*"]
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  if {[llength [get_property $pin clocks]]} {
    lappend kept [get_property $pin instance]
  }
}
set_dont_touch $kept
foreach inst $kept {
  set keep([get_full_name $inst]) 1
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc changed_cells {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![info exists ::before($name)]
      || $::before($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $name
    }
  }
  return $changed
}

# size families of the kit, smallest first, named by drive strength
set library sg13g2_stdcell_[dict get $corner_suffix [lindex $corners 0]]
foreach cell [get_lib_cells $library/sg13g2_*] {
  if {[regexp {^(sg13g2_.+)_(\d+)$} [get_name $cell] -> family size] && ![get_property $cell dont_use]} {
    dict lappend sizes $family [list $size $cell]
  }
}
dict for {family members} $sizes {
  dict set sizes $family [lsort -integer -index 0 $members]
}

proc worst_of {pins property} {
  set worst 1e9
  foreach pin $pins {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# the logic between the ports and the first registers keeps its cells: its slack belongs to the
# level above through the port budgets, and the top's reset net already reaches the partitions
# later than their budget, behind the partition's own reset buffers
set sequential {}
foreach cell [get_lib_cells $library/*] {
  if {[get_property $cell is_sequential]} {
    lappend sequential [get_name $cell]
  }
}
proc port_cone_step {net direction} {
  set next {}
  foreach term [$net getITerms] {
    if {($direction eq "forward" && ![$term isInputSignal]) || ($direction eq "backward" && ![$term isOutputSignal])} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[info exists ::port_cone($name)] || [$master isBlock] || [$master getName] in $::sequential} {
      continue
    }
    set ::port_cone($name) 1
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"
        && (($direction eq "forward" && [$other isOutputSignal]) || ($direction eq "backward" && [$other isInputSignal]))} {
        lappend next [$other getNet]
      }
    }
  }
  return $next
}
foreach port [$block getBTerms] {
  if {[$port getNet] eq "NULL" || [$port getSigType] ne "SIGNAL"} {
    continue
  }
  set direction [expr {[$port getIoType] eq "OUTPUT" ? "backward" : "forward"}]
  set nets [list [$port getNet]]
  while {[llength $nets]} {
    set nets [concat {*}[lmap net $nets {port_cone_step $net $direction}]]
  }
}

# so do the cells between the macros' read data and their read registers, whose paths must keep the
# SRAM margin of 0.325 ns, far above the recovery's own margin
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [$term getSigType] eq "SIGNAL"} {
      set nets [list [$term getNet]]
      while {[llength $nets]} {
        set nets [concat {*}[lmap net $nets {port_cone_step $net forward}]]
      }
    }
  }
}
puts "recover: [array size port_cone] cells between the ports or the macros and the first registers keep their size"

# candidates: cells with a smaller size and setup slack beyond the margin on every pin; drivers of
# macro pins keep their size, since the macros' inputs want sharp edges, and spare cells are left
# as placed
set candidates {}
foreach inst [get_cells *] {
  set reference [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {[info exists keep($name)] || [info exists port_cone([string map {\\ {}} $name])] || [[$block findInst [string map {\\ {}} $name]] isDoNotTouch]
    || ![regexp {^(sg13g2_.+)_(\d+)$} $reference -> family size] || ![dict exists $sizes $family]} {
    continue
  }
  set smaller [lreverse [lmap member [dict get $sizes $family] {
    expr {[lindex $member 0] < $size ? [lindex $member 1] : [continue]}
  }]]
  set pins [get_pins -of_objects $inst]
  set slack [worst_of $pins slack_max]
  if {![llength $smaller] || $slack < $recover_setup_margin} {
    continue
  }
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $outputs] -filter "direction == input"]
  if {[llength [get_cells -quiet -of_objects $loads -filter "ref_name =~ RM_IHPSG13_*"]]} {
    continue
  }
  lappend candidates [list $inst $slack $smaller $pins $outputs]
}

# each cell goes to the smallest size that keeps setup above the margin on every path through it,
# through the drivers of its inputs, whose loads change with it, and through the cells it drives,
# whose outputs the timer gives the slowest edge of any input; hold there stays above its floor
# and its own edges within the slew aim
set resized_cells 0
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  lassign $candidate inst slack smaller pins outputs
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -of_objects $inst \
    -filter "direction == input"]] -filter "direction == output"]
  set loads [get_pins -quiet -of_objects [get_cells -quiet -of_objects [get_pins -quiet -of_objects \
    [get_nets -quiet -of_objects $outputs] -filter "direction == input"]] -filter "direction == output"]
  set neighbours [concat $pins $drivers $loads]
  set hold_floor [expr {min([worst_of $neighbours slack_min], $post_hold_margin)}]
  set slew_aim [expr {max([worst_slew $outputs], $recover_slew_aim)}]
  set original [get_lib_cells -of_objects $inst]
  set chosen $original
  foreach cell $smaller {
    replace_cell $inst $cell
    if {[worst_of $neighbours slack_max] < $recover_setup_margin || [worst_of $neighbours slack_min] < $hold_floor
      || [worst_slew $outputs] > $slew_aim} {
      break
    }
    set chosen $cell
  }
  if {[get_name $chosen] ne [get_name [get_lib_cells -of_objects $inst]]} {
    replace_cell $inst $chosen
  }
  if {[get_name $chosen] ne [get_name $original]} {
    incr resized_cells
  }
}
puts "recover: $resized_cells of [llength $candidates] candidates take a smaller size"
recover_figures $build/recover/recovered.txt
if {[sta::worst_slack -max] < min($setup_before, $recover_setup_margin) - 0.0005} {
  error [format "recover: setup slack fell to %.3f ns, under the margin of %.3f ns" [sta::worst_slack -max] \
    $recover_setup_margin]
}

# slew and hold again where the smaller cells need it, as the post-route stage repairs them
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $post_slew_margin -cap_margin $post_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $post_hold_margin -hold_missed_only

# only new and changed cells move into legal rows
foreach name [changed_cells] {
  set changed($name) 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists changed([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
recover_figures $build/recover/after.txt

# the cells that changed
set report [open $build/recover/changes.txt w]
set counts [dict create resized 0 moved 0 added 0]
foreach name [changed_cells] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![info exists before($name)]} {
    set kind added
    set before($name) -
  } elseif {[lindex $before($name) 0] ne $master} {
    set kind resized
  } else {
    set kind moved
  }
  dict incr counts $kind
  puts $report "$kind $name [lindex $before($name) 0] $master"
}
close $report
puts "recover: [dict get $counts resized] cells resized, [dict get $counts added] added, [dict get $counts moved] moved"

# the router wires the changed pins again
file delete -force $build/recover/congestion.rpt
global_route -congestion_report_file $build/recover/congestion.rpt {*}$congestion_allowance
check_congestion $build/recover/congestion.rpt
detailed_route -output_drc $build/recover/drc.rpt -droute_end_iter $route_iterations -or_seed 1 -verbose 1
check_antennas -report_file $build/recover/antenna.rpt

write_db $build/recover/$design.odb
write_def $build/recover/$design.def
