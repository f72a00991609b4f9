source flow/common/setup.tcl
read_db $build/place/$design.odb
read_sdc $::env(SDC)
source flow/common/rc.tcl
source flow/$level/clock.tcl
set_dont_use $::env(DONT_USE_CELLS)
file mkdir $build/eco

proc eco_figures {file} {
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 > $file.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file.rpt
  set handle [open $file.txt w]
  puts $handle "wns [format %.3f [sta::worst_slack -max]]"
  puts $handle "tns [format %.3f [sta::total_negative_slack -max]]"
  puts $handle "setup_endpoints [sta::endpoint_violation_count max]"
  puts $handle "slew [sta::max_slew_violation_count]"
  puts $handle "capacitance [sta::max_capacitance_violation_count]"
  puts $handle "fanout [sta::max_fanout_violation_count]"
  close $handle
  puts "$file: [string map {\n {, }} [string trim [read [open $file.txt]]]]"
}

# the placed design as it stands
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
estimate_parasitics -placement
eco_figures $build/eco/before

source flow/$level/eco.tcl

# release steps
release_stage eco

# unchanged cells go back where they stood, and only new and resized cells move into legal rows
set locked {}
set resized {}
set added {}
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placed($name)]} {
    lappend added $name
  } elseif {[lindex $placed($name) 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    if {[lrange $placed($name) 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setOrient [lindex $placed($name) 3]
      $inst setLocation {*}[lrange $placed($name) 1 2]
      incr restored
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
set removed {}
foreach name [array names placed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
  } elseif {$name ni $resized && [lrange $placed($name) 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "eco: [llength $moved] unchanged cells moved, such as [lrange $moved 0 3]"
}

estimate_parasitics -placement
eco_figures $build/eco/after
set changes [open $build/eco/changes.txt w]
puts $changes "resized [llength $resized]\nadded [llength $added]\nremoved [llength $removed]\nput back $restored"
foreach {kind names} [list resized $resized added $added removed $removed] {
  foreach name [lsort $names] {
    puts $changes "$kind $name"
  }
}
close $changes
puts "eco: [llength $resized] resized, [llength $added] added, [llength $removed] removed, $restored put back, no other cell moved"

write_db $build/eco/$design.odb
write_def $build/eco/$design.def
write_verilog $build/eco/$design.v
