set side $::env(SIDE)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set limit $::env(OPTIMISM_LIMIT)
file mkdir $out
file delete $out/pins.txt $out/setup.txt $out/hold.txt $out/summary.txt $out/paths.rpt
set inputs [open $out/inputs.txt w]

proc input_file {name} {
  if {![file exists $name]} {
    error "boundary timing: $name is missing"
  }
  puts $::inputs [format "%-6s %s  %s" $::side [clock format [file mtime $name] -format "%Y-%m-%d %H:%M" -gmt 1] $name]
  flush $::inputs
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

# the top with the partition's timing view, or with its netlist in every copy
if {$side eq "view"} {
  read_liberty [input_file $::env(VIEW)]
  read_verilog [input_file $::env(TOP_NETLIST)]
} else {
  read_verilog [input_file $::env(TOP_NETLIST)]
  read_verilog [input_file $::env(PARTITION_NETLIST)]
}
if {![link_design -no_black_boxes rgn_top]} {
  error "boundary timing: rgn_top does not link, a cell is in no library"
}
set copies [get_cells -quiet -filter "ref_name == rgn_path"]
if {![llength $copies]} {
  error "boundary timing: rgn_top holds no copy of rgn_path"
}
foreach copy $copies {
  set inside [llength [get_cells -quiet [get_full_name $copy]/*]]
  if {$side eq "view" && [get_property $copy is_hierarchical]} {
    error "boundary timing: [get_full_name $copy] is a module, not the timing view"
  }
  if {$side eq "flat" && (![get_property $copy is_hierarchical] || !$inside)} {
    error "boundary timing: [get_full_name $copy] is a black box"
  }
}

# parasitics of the top, and of the partition once for every copy
proc read_parasitics {file args} {
  if {[catch {with_output_to_variable messages { read_spef {*}$args $file }} message]} {
    error "boundary timing: $file does not read: $message"
  }
  puts $messages
  if {[regexp -line {^.*(WARNING|ERROR).*$} $messages complaint]} {
    error "boundary timing: $file does not fit the netlist: $complaint"
  }
}
read_parasitics [input_file $::env(TOP_SPEF)]
if {$side eq "flat"} {
  set partition_spef [input_file $::env(PARTITION_SPEF)]
  foreach copy $copies {
    read_parasitics $partition_spef -path [get_full_name $copy]
  }
}

# a driver without loads has no wire to extract, and every other driver must be annotated
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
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
  if {[llength $net] && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
    incr missing
  }
}
if {$missing} {
  error "boundary timing: $missing drivers with loads lack parasitics"
}

# constraints of the mode, against the built trees
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc [input_file $::env(SDC)] }
puts $sdc_messages
if {[regexp -line {^.*(WARNING|ERROR).*$} $sdc_messages complaint]} {
  error "boundary timing: the $mode constraints do not read cleanly: $complaint"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
close $inputs

# paths between registers and macros only: a path to or from a top port counts from the mean
# clock arrival, which the flat session takes over the registers of both levels and the view
# session over the top's alone, so its slack moves with the reference and not with the view
set sequential [concat [all_registers] [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]]

# worst slack through a pin, and the far end of that path at the top
proc worst_through {pin delay direction} {
  set worst ""
  set far "-"
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $::sequential -through $pin -path_delay $delay -group_path_count 1]
  } else {
    set ends [find_timing_paths -through $pin -to $::sequential -path_delay $delay -group_path_count 1]
  }
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set far [get_full_name [get_property $end [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]
    }
  }
  if {$worst eq "" && [llength [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]]} {
    set far ports
  }
  return [list $worst $far]
}

set table [open $out/pins.txt w]
foreach copy $copies {
  foreach pin [get_pins -of_objects $copy] {
    set direction [get_property $pin direction]
    if {[llength [get_property $pin clocks]]} {
      puts $table [list [get_full_name $pin] clock {} - {} -]
      continue
    }
    set row [list [get_full_name $pin] $direction]
    foreach delay {max min} {
      lappend row {*}[worst_through $pin $delay $direction]
    }
    puts $table $row
  }
}
close $table

# full paths of the pins asked for
foreach name [expr {[info exists ::env(PATH_PINS)] ? $::env(PATH_PINS) : ""}] {
  foreach delay {max min} {
    report_checks -through [get_pins $name] -path_delay $delay -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 3 >> $out/paths.rpt
  }
}

if {$side eq "view"} {
  exit
}

# comparison with the view's session: difference = view slack - flat slack
set view_table $::env(VIEW_TABLE)
if {![file exists $view_table]} {
  error "boundary timing: the view session left no table ($view_table)"
}
set view_rows {}
set handle [open $view_table]
foreach row [split [string trim [read $handle]] "\n"] {
  dict set view_rows [lindex $row 0] [lrange $row 1 end]
}
close $handle
set flat_rows {}
set handle [open $out/pins.txt]
foreach row [split [string trim [read $handle]] "\n"] {
  dict set flat_rows [lindex $row 0] [lrange $row 1 end]
}
close $handle

proc figure {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %+.3f $value]
}

set faults {}
foreach name [lsort -unique [concat [dict keys $view_rows] [dict keys $flat_rows]]] {
  if {![dict exists $view_rows $name] || ![dict exists $flat_rows $name]} {
    lappend faults "$name is a pin in one session only"
  }
}

set summary [open $out/summary.txt w]
foreach check {setup hold} offset {1 3} {
  set rows {}
  set compared 0
  set unconstrained 0
  set port_only 0
  set clocks 0
  set optimistic {}
  set pessimistic {}
  set misses 0
  dict for {name flat} $flat_rows {
    if {![dict exists $view_rows $name]} {
      continue
    }
    set view [dict get $view_rows $name]
    set direction [lindex $flat 0]
    if {$direction eq "clock" || [lindex $view 0] eq "clock"} {
      if {$direction ne [lindex $view 0]} {
        lappend faults "$name carries a clock in one session only"
      }
      incr clocks
      continue
    }
    set view_slack [lindex $view $offset]
    set flat_slack [lindex $flat $offset]
    set far [lindex $flat [expr {$offset + 1}]]
    if {$view_slack eq "" && $flat_slack eq ""} {
      set view_far [lindex $view [expr {$offset + 1}]]
      if {$far ne $view_far} {
        lappend faults "$check at $name has top port paths in the [expr {$far eq "ports" ? "flat" : "view"}] session only"
        lappend rows [list $name $direction - - - "top port paths in one session only" 1e9]
        incr misses
      } elseif {$far eq "ports"} {
        incr port_only
        lappend rows [list $name $direction - - - "top port paths only, not compared" -1e9]
      } else {
        incr unconstrained
        lappend rows [list $name $direction - - - "unconstrained in both" -1e9]
      }
      continue
    }
    if {$view_slack eq "" || $flat_slack eq ""} {
      set where [expr {$view_slack eq "" ? "flat" : "view"}]
      lappend faults "$check at $name has a path in the $where session only"
      lappend rows [list $name $direction [figure $view_slack] [figure $flat_slack] - "path in the $where session only" 1e9]
      incr misses
      continue
    }
    incr compared
    set difference [expr {$view_slack - $flat_slack}]
    set note [lindex $view [expr {$offset + 1}]]
    if {$note eq $far} {
      set note $far
    } else {
      set note "$far (view $note)"
    }
    if {$difference > $limit} {
      lappend faults "$check at $name: the view is [format %.4f $difference] ns optimistic"
      incr misses
      set note "MISS $note"
    }
    if {![llength $optimistic] || $difference > [lindex $optimistic 0]} {
      set optimistic [list $difference $name]
    }
    if {![llength $pessimistic] || $difference < [lindex $pessimistic 0]} {
      set pessimistic [list $difference $name]
    }
    lappend rows [list $name $direction [figure $view_slack] [figure $flat_slack] [figure $difference] $note $difference]
  }

  if {!$compared} {
    lappend faults "$check has no pin with a register path in both sessions"
  }

  set handle [open $out/$check.txt w]
  puts $handle [format "%-24s %-6s %8s %8s %8s  %s" pin side view flat diff "worst path at the top"]
  foreach row [lsort -real -decreasing -index end $rows] {
    puts $handle [format "%-24s %-6s %8s %8s %8s  %s" {*}[lrange $row 0 end-1]]
  }
  set line [format "%-5s %-4s %-5s %5d %5d %5d %5d %8s %-24s %8s %-24s %5d" $mode $corner $check $compared \
    $unconstrained $port_only $clocks [figure [lindex $optimistic 0]] [lindex $optimistic 1] \
    [figure [lindex $pessimistic 0]] [lindex $pessimistic 1] $misses]
  puts $handle "\n$line"
  close $handle
  puts $summary $line
  puts $line
}
close $summary

if {[llength $faults]} {
  set shown [lrange $faults 0 4]
  set more [expr {[llength $faults] > 5 ? ", and [expr {[llength $faults] - 5}] more" : ""}]
  error "boundary timing: $mode at $corner, [llength $faults] faults (limit $limit ns): [join $shown {; }]$more"
}
