# one corner a session: with two loaded, the port budgets took another reference register,
# which moved the top's worst hold at the fast corner from +0.101 to +0.099 ns
unset -nocomplain ::env(CORNERS)
source flow/common/setup.tcl
set mode $::env(MODE)
set out $::env(OUT)
file mkdir $out

read_db $build/final/$design.odb

# parasitics that sign-off reads at this corner, read ahead of the constraints as sign-off
# reads them, because the port budgets pick their reference register when the SDC is read
set spef $build/final/${design}_$corner.spef
if {![file exists $spef]} {
  error "worst paths: $spef is missing"
}
with_output_to_variable messages { read_spef $spef }
puts $messages
if {[regexp -line {^.*(WARNING|ERROR).*$} $messages complaint]} {
  error "worst paths: $spef does not fit the layout: $complaint"
}

# constraints read twice, as the final timing reads them, the second time with the clock tree in place
read_sdc $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# a driver without loads has no wire to extract, and every other driver must be annotated
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+} $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "worst paths: [llength $missing] drivers with loads lack parasitics in $spef, first [lindex $missing 0]"
}

# worst slack of the session
proc figure {value} {
  format %.3f $value
}
set handle [open $out/summary.txt w]
puts $handle "level $design"
puts $handle "mode $mode"
puts $handle "corner $corner"
puts $handle "sdc $::env(SDC)"
puts $handle "spef $spef"
foreach {check delay} {setup max hold min} {
  set worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    error "worst paths: $mode at $corner has no constrained $check path"
  }
  set end [lindex $worst 0]
  puts $handle "${check}_wns [format %.6f [sta::worst_slack -$delay]]"
  puts $handle "${check}_path [figure [get_property $end slack]] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
}
close $handle

# paths to report: the worst setup paths into distinct buses at the slow corner, the worst hold path at the fast
set counts [dict create slow {max 3} fast {min 1}]
if {$mode ne "func" || ![dict exists $counts $corner]} {
  exit
}
lassign [dict get $counts $corner] delay wanted
set check [dict get {max setup min hold} $delay]

# two endpoints are one bus when their names differ only in bit indices
proc bus_of {name} {
  regsub -all {\[[0-9]+\]} $name {} name
  regsub -all {\$_[A-Za-z0-9_]*} $name {} name
  return $name
}
set chosen {}
set buses {}
set endpoints {}
foreach end [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set bus [bus_of [get_full_name [get_property $end endpoint]]]
  if {[dict exists $buses $bus]} {
    dict incr endpoints $bus
    continue
  }
  dict set buses $bus [list [figure [get_property $end slack]] [get_full_name [get_property $end startpoint]]]
  dict set endpoints $bus 1
  if {[llength $chosen] < $wanted} {
    lappend chosen $end
  }
}
if {[llength $chosen] < $wanted} {
  error "worst paths: only [llength $chosen] distinct $check endpoints found, $wanted wanted"
}

# pin positions in um: an instance pin's shapes, or a port's own
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
proc pin_location {name} {
  set term [$::block findITerm $name]
  if {$term ne "NULL"} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
      set box [[$term getInst] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
  } else {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} {
      error "worst paths: no pin or port $name in the layout"
    }
    set box [$term getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  list [format %.2f [expr {double($x) / $::microns}]] [format %.2f [expr {double($y) / $::microns}]]
}

set handle [open $out/paths.txt w]
set points [open $out/points.txt w]
set report $out/$check.rpt
close [open $report w]
set rank 0
foreach end $chosen {
  incr rank
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  puts $handle [join [list $check $rank [figure [get_property $end slack]] $start $finish [bus_of $finish]] "\t"]
  report_checks -path_delay $delay -from [get_property $end startpoint] -to [get_property $end endpoint] \
    -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 3 -no_line_splits >> $report
  foreach point [get_property $end points] {
    set pin [get_full_name [get_property $point pin]]
    puts $points [join [list $check $rank $pin {*}[pin_location $pin]] "\t"]
  }
}
close $handle
close $points

# the next buses in line, for a shorter period
set handle [open $out/buses.txt w]
foreach bus [lrange [dict keys $buses] 0 9] {
  lassign [dict get $buses $bus] slack start
  puts $handle [join [list $slack [dict get $endpoints $bus] $bus $start] "\t"]
}
close $handle

# setup endpoints within each slack, all of which a period shorter by that slack would fail
if {$delay eq "max"} {
  set worst_by_end [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1.0] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $worst_by_end $name] || $slack < [dict get $worst_by_end $name]} {
      dict set worst_by_end $name $slack
    }
  }
  set handle [open $out/endpoints.txt w]
  foreach limit {0.15 0.2 0.3 0.5 1.0} {
    puts $handle "$limit [llength [lmap slack [dict values $worst_by_end] {expr {$slack < $limit ? 1 : [continue]}}]]"
  }
  close $handle
}
