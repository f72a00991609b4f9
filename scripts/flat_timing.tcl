set root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set scope $::env(SCOPE)
set mode $::env(MODE)
set corner $::env(CORNER)
set stage $::env(STAGE)
set out $::env(OUT)
set checks $::env(CHECKS)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
file mkdir $out
close [open $out/inputs.txt w]

proc input_file {kind level default} {
  set name [expr {[info exists ::env(FLAT_${kind}_$level)] ? $::env(FLAT_${kind}_$level) : $default}]
  if {![file exists $name]} {
    error "flat timing: $name is missing"
  }
  set handle [open $::out/inputs.txt a]
  puts $handle "[string tolower $kind] $level $name"
  close $handle
  return $name
}

# corners of the kit
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# cells as the platform gives them, macros from the kit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_$sram_corner.lib
}

# netlists: flat reads the partition as a module, the top alone takes its timing view
set top [dict get {flat rgn_top rgn_top rgn_top rgn_path rgn_path} $scope]
set levels [dict get {flat {rgn_top rgn_path} rgn_top rgn_top rgn_path rgn_path} $scope]
if {$scope eq "rgn_top"} {
  read_liberty [input_file VIEW rgn_path $root/rgn_path/views/rgn_path_$cell_corner.lib]
}
foreach level $levels {
  read_verilog [input_file NETLIST $level $root/$level/$stage/$level.v]
}
if {![link_design -no_black_boxes $top]} {
  error "flat timing: $top does not link, a cell is in no library"
}

# every copy of the partition must be its netlist
set copies [get_cells -quiet -filter "ref_name == rgn_path"]
if {$scope eq "flat"} {
  if {![llength $copies]} {
    error "flat timing: rgn_top holds no copy of rgn_path"
  }
  foreach copy $copies {
    if {![get_property $copy is_hierarchical] || ![llength [get_cells -quiet [get_full_name $copy]/*]]} {
      error "flat timing: [get_full_name $copy] is a black box"
    }
  }
}

# parasitics of each level, the partition's once for every copy
proc read_parasitics {file args} {
  if {[catch {with_output_to_variable messages { read_spef {*}$args $file }} message]} {
    error "flat timing: $file does not read: $message"
  }
  puts $messages
  if {[regexp -line {^.*(WARNING|ERROR).*$} $messages complaint]} {
    error "flat timing: $file does not fit the netlist: $complaint"
  }
}
if {$parasitics eq "spef"} {
  read_parasitics [input_file SPEF $top $root/$top/$stage/${top}_$corner.spef]
  if {$scope eq "flat"} {
    set partition_spef [input_file SPEF rgn_path $root/rgn_path/$stage/rgn_path_$corner.spef]
    foreach copy $copies {
      read_parasitics $partition_spef -path [get_full_name $copy]
    }
  }

  # a driver without loads has no wire to extract, and every other driver must be annotated
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set missing {}
  set dangling {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads 0
    if {[llength $net]} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$partial ne "" || $loads > 0} {
      lappend missing "$name [expr {$partial ne "" ? "partial" : "none"}] $loads"
    } else {
      lappend dangling $name
    }
  }
  set handle [open $out/annotation.txt w]
  puts $handle "drivers with loads and missing parasitics: [llength $missing]"
  puts $handle [join $missing "\n"]
  puts $handle "drivers without loads: [llength $dangling]"
  puts $handle [join $dangling "\n"]
  close $handle
  if {[llength $missing]} {
    error "flat timing: [llength $missing] drivers with loads lack parasitics, listed in $out/annotation.txt"
  }
}

# constraints of the mode
# port budgets count from the mean clock arrival of the built tree, which flat
# takes over the registers of both levels and the top alone over its own
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set constraints [input_file SDC $top sdc/${top}_$mode.sdc]
with_output_to_variable sdc_messages { read_sdc $constraints }
puts $sdc_messages
if {[regexp -line {^.*(WARNING|ERROR).*$} $sdc_messages complaint]} {
  error "flat timing: the $mode constraints do not read cleanly: $complaint"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# detailed paths
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $out/hold.rpt

proc figure {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

# slacks of the endpoints that a report lists, by path group, and only failing ones if asked
proc group_slacks {failing args} {
  with_output_to_variable text { report_checks {*}$args -format end -no_line_splits -digits 3 }
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {^(?:max_delay/setup|min_delay/hold) group (.+)$} $line -> group]} {
      dict set slacks $group {}
    } elseif {[regexp {(\S+) \((VIOLATED|MET)\)$} $line -> slack state] && (!$failing || $state eq "VIOLATED")} {
      dict lappend slacks $group $slack
    }
  }
  return $slacks
}

# worst and total negative slack and failing endpoints per path group
set figures {}
foreach delay {max min} {
  dict for {group slacks} [group_slacks 0 -path_delay $delay -group_path_count 1] {
    dict set figures $group $delay worst [lindex $slacks 0]
  }
  dict for {group slacks} [group_slacks 1 -path_delay $delay -group_path_count 1000000] {
    dict set figures $group $delay total [tcl::mathop::+ 0.0 {*}$slacks]
    dict set figures $group $delay failing [llength $slacks]
  }
}
set handle [open $out/groups.txt w]
puts $handle [format "%-14s %9s %10s %7s %9s %10s %7s" group setup_wns setup_tns failing hold_wns hold_tns failing]
dict for {group sides} $figures {
  set row [list $group]
  foreach delay {max min} {
    set worst [expr {[dict exists $sides $delay worst] ? [dict get $sides $delay worst] : ""}]
    set total [expr {[dict exists $sides $delay total] ? [dict get $sides $delay total] : 0.0}]
    set failing [expr {[dict exists $sides $delay failing] ? [dict get $sides $delay failing] : 0}]
    lappend row [figure $worst] [figure $total] $failing
  }
  puts $handle [format "%-14s %9s %10s %7s %9s %10s %7s" {*}$row]
}
close $handle

# paths across the partition boundary, into and out of every copy
set handle [open $out/boundary.txt w]
puts $handle [format "%-10s %-4s %9s %9s" copy side setup hold]
file delete $out/boundary.rpt
foreach copy $copies {
  foreach side {input output} {
    set pins [get_pins -of_objects $copy -filter "direction == $side"]
    set row [list [get_full_name $copy] [expr {$side eq "input" ? "in" : "out"}]]
    foreach delay {max min} {
      set slacks [concat {*}[dict values [group_slacks 0 -path_delay $delay -through $pins -group_path_count 1]]]
      lappend row [figure [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]]
      report_checks -path_delay $delay -through $pins -group_path_count 3 -fields {slew cap fanout} -digits 3 \
        >> $out/boundary.rpt
    }
    puts $handle [format "%-10s %-4s %9s %9s" {*}$row]
  }
}
close $handle

# setup slack into and out of every macro; only the functional pins are held to the margin
proc worst_of {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
set sram_margin $::env(SRAM_MARGIN)
set short_macros {}
set handle [open $out/sram.txt w]
puts $handle [format "%-34s %-32s %8s %8s %8s" instance macro read write bist]
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set read [worst_of [get_pins -of_objects $macro -filter "direction == output"]]
  set write [worst_of [get_pins -of_objects $macro -filter "direction == input && name !~ *_CLK && name !~ *_BIST_*"]]
  set bist [worst_of [get_pins -of_objects $macro -filter "direction == input && name =~ *_BIST_*"]]
  set row [list [get_full_name $macro] [get_property $macro ref_name]]
  foreach slack [list $read $write $bist] {
    lappend row [figure $slack]
  }
  puts $handle [format "%-34s %-32s %8s %8s %8s" {*}$row]
  if {$read eq "" || $write eq "" || $read < $sram_margin || $write < $sram_margin} {
    lappend short_macros [get_full_name $macro]
  }
}
close $handle

# one row of the table
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set row [list $mode $corner [figure $setup_wns] [figure [sta::total_negative_slack -max]] \
  [sta::endpoint_violation_count max] [figure $hold_wns] [figure [sta::total_negative_slack -min]] \
  [sta::endpoint_violation_count min]]
set handle [open $out/summary.txt w]
puts $handle [format "%-6s %-5s %9s %10s %7s %9s %10s %7s" {*}$row]
close $handle
puts [exec cat $out/groups.txt $out/summary.txt]

# the checks asked for
set timing_margin $::env(TIMING_MARGIN)
if {"timing" in $checks && ($setup_wns < $timing_margin || $hold_wns < $timing_margin)} {
  error "flat timing: $mode at $corner misses a slack of $timing_margin ns (setup $setup_wns, hold $hold_wns)"
}
if {"sram" in $checks && [llength $short_macros]} {
  error "flat timing: [llength $short_macros] macros have less than $sram_margin ns of setup slack: $short_macros"
}
