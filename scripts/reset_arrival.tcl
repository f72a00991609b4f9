source scripts/flat_design.tcl

proc figure {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

# early and late arrival of a rising edge of the clock at a pin, from the clock's edge
proc rise_window {pin clock_name} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f } [string trim $line] -> clock early late]
        && $clock eq $clock_name && [string is double -strict $early] && [string is double -strict $late]} {
      return [list $early $late]
    }
  }
  return {}
}

# Walk back from a driver through the top's own logic and return 1 when the synchronizer
# feeds it. Every driver that it feeds is added to path_cells after the cells in front of it,
# so the list runs from the synchronizer to the pin.
proc fed_by_synchronizer {driver} {
  global path_reach path_cells synchronizer_name copy_names
  set name [get_full_name $driver]
  if {[dict exists $path_reach $name]} {
    return [dict get $path_reach $name]
  }
  dict set path_reach $name 0
  if {[get_property $driver is_port] || [get_property $driver is_hierarchical]} {
    return 0
  }
  set cell [get_property $driver instance]
  set cell_name [get_full_name $cell]
  if {[lindex [split $cell_name /] 0] in $copy_names} {
    return 0
  }
  set fed 0
  if {$cell_name eq $synchronizer_name} {
    set fed 1
  } elseif {![get_property $cell is_sequential] && ![get_property $cell is_macro]
      && ![get_property $cell is_hierarchical]} {
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $input]
      if {![llength $net] || $net eq "NULL"} {
        continue
      }
      foreach source [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[fed_by_synchronizer $source]} {
          set fed 1
        }
      }
    }
  }
  if {$fed} {
    dict set path_reach $name 1
    if {$cell_name ni $path_cells} {
      lappend path_cells $cell_name
    }
  }
  return $fed
}

set budget_max $::env(RESET_BUDGET_MAX)
set budget_min $::env(RESET_BUDGET_MIN)
foreach value [list $budget_max $budget_min] {
  if {![string is double -strict $value]} {
    error "reset arrival: the budget '$budget_max' '$budget_min' is not a pair of numbers"
  }
}
set spare $::env(RESET_SPARE)
set spread_limit $::env(RESET_SPREAD)
foreach value [list $spare $spread_limit] {
  if {![string is double -strict $value] || $value < 0} {
    error "reset arrival: the spare '$spare' and the spread '$spread_limit' are not two numbers of 0 or more"
  }
}
set limit [expr {$budget_max - $spare}]
set late_corner $::env(RESET_LATE_CORNER)
set plan $::env(RESET_PLAN_CELLS)
if {![llength $plan]} {
  error "reset arrival: the plan names no cell"
}

# the synchronizer stage that releases the core reset
set source_name $::env(RESET_SOURCE)
set synchronizer [get_cells -quiet $source_name]
if {[llength $synchronizer] != 1} {
  error "reset arrival: $source_name matches [llength $synchronizer] cells, not one"
}
set synchronizer_name [get_full_name $synchronizer]
set launch_clocks [get_property [get_pins $synchronizer_name/CLK] clocks]
if {![llength $launch_clocks]} {
  error "reset arrival: no clock of $mode reaches $synchronizer_name"
}
set clock_name [get_name [lindex $launch_clocks 0]]
set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock_name] 0] waveform] 0]]

# The budget counts from the mean clock arrival at the copy's rising-edge registers, midway
# between early and late, which is how the partition's constraints place it; macros and
# clock gates are left out, as there.
set register_pins {}
foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} {
    continue
  }
  dict lappend register_pins [lindex [split [get_full_name $cell] /] 0] $pin
}

set copy_names [lmap copy $copies { get_full_name $copy }]
set columns "%-5s %-6s %-8s %7s %7s %7s %8s %7s %7s %7s %9s %9s %9s %5s"
set rows [list [format $columns mode corner copy mean driver early arrival limit margin inside \
  recovery removal zero_slack ends]]
set cell_columns "%-8s %4s  %-52s %-18s %s"
set cell_rows [list [format $cell_columns copy step cell type planned]]
set late_arrivals {}
set failures {}
file delete $out/paths.rpt
foreach copy $copies {
  set name [get_full_name $copy]

  set pin [get_pins -quiet $name/core_rst_n]
  set inner_net [get_nets -quiet $name/core_rst_n]
  if {![llength $pin] || ![llength $inner_net]} {
    lappend failures "reset arrival: $name has no core_rst_n pin with its net inside"
    continue
  }

  # the top's cells from the synchronizer to the copy's pin, against the plan's cells
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  set path_reach {}
  set path_cells {}
  foreach driver $drivers {
    fed_by_synchronizer $driver
  }
  set number [regexp -inline {[0-9]+$} $name]
  set planned [lmap cell $plan { string map [list % $number] $cell }]
  set step 0
  set foreign {}
  foreach cell_name $path_cells {
    incr step
    set in_plan [expr {$cell_name in $planned ? "yes" : "no"}]
    set type [get_property [get_cells $cell_name] ref_name]
    lappend cell_rows [format $cell_columns $name $step $cell_name $type $in_plan]
    if {$in_plan eq "no"} {
      lappend foreign "$cell_name ($type)"
    }
  }
  if {[llength $foreign]} {
    lappend failures "reset arrival: [llength $foreign] cells from the synchronizer to $name/core_rst_n are not in the plan: [join $foreign {, }]"
  }
  if {![llength $path_cells]} {
    lappend failures "reset arrival: the synchronizer reaches $name/core_rst_n through none of the top's cells"
  }
  foreach cell_name $planned {
    if {$cell_name ni $path_cells} {
      lappend failures "reset arrival: the planned cell $cell_name is not on the path from the synchronizer to $name/core_rst_n"
    }
  }

  if {![dict exists $register_pins $name]} {
    lappend failures "reset arrival: no register of $name is clocked by $clock_name"
    continue
  }
  set times {}
  foreach register_pin [dict get $register_pins $name] {
    set window [rise_window $register_pin $clock_name]
    if {[llength $window]} {
      lappend times [expr {([lindex $window 0] + [lindex $window 1]) / 2 - $edge}]
    }
  }
  if {[llength $times] < [llength [dict get $register_pins $name]]} {
    lappend failures "reset arrival: [expr {[llength [dict get $register_pins $name]] - [llength $times]}] registers of $name show no arrival of $clock_name"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  # the top's driver of the pin, and the copy's first cells behind it, which take the whole wire
  set loads [get_pins -quiet -of_objects $inner_net -filter "direction == input"]
  if {[llength $drivers] != 1 || ![llength $loads]} {
    lappend failures "reset arrival: $name/core_rst_n has [llength $drivers] drivers and [llength $loads] cells behind it"
    continue
  }
  set driver_window [rise_window $drivers $clock_name]
  set early ""
  set late ""
  foreach load $loads {
    set window [rise_window $load $clock_name]
    if {![llength $window]} {
      lappend failures "reset arrival: $clock_name does not reach [get_full_name $load] from the reset"
      continue
    }
    lassign $window load_early load_late
    if {$early eq "" || $load_early < $early} {
      set early $load_early
    }
    if {$late eq "" || $load_late > $late} {
      set late $load_late
    }
  }
  if {$late eq "" || ![llength $driver_window]} {
    lappend failures "reset arrival: no arrival of the reset at $name/core_rst_n"
    continue
  }
  set driver [expr {[lindex $driver_window 1] - $edge - $mean}]
  set early [expr {$early - $edge - $mean}]
  set arrival [expr {$late - $edge - $mean}]

  # recovery and removal through the pin, and the other checks that it reaches
  set recovery ""
  set removal ""
  set inside ""
  set ends 0
  foreach delay {max min} {
    foreach end [find_timing_paths -path_delay $delay -from $synchronizer -through $pin \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set end_pin [get_property $end endpoint]
      if {[get_property $end_pin name] ne "RESET_B"} {
        continue
      }
      set slack [get_property $end slack]
      if {$delay eq "max"} {
        incr ends
        if {$recovery eq "" || $slack < $recovery} {
          set recovery $slack
          set inside [expr {[get_property $end arrival] - $late}]
        }
      } elseif {$removal eq "" || $slack < $removal} {
        set removal $slack
      }
    }
    report_checks -path_delay $delay -from $synchronizer -through $pin -group_path_count 2 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $out/paths.rpt
  }
  if {$recovery eq "" || $removal eq ""} {
    lappend failures "reset arrival: the reset reaches no reset pin of $name through core_rst_n"
    continue
  }
  set zero_slack [expr {$arrival + $recovery}]
  set checked [expr {$corner eq $late_corner}]
  set limit_text -
  set margin_text -
  if {$checked} {
    set limit_text [figure $limit]
    set margin_text [figure [expr {$limit - $arrival}]]
  }
  lappend rows [format $columns $mode $corner $name [figure $mean] [figure $driver] [figure $early] \
    [figure $arrival] $limit_text $margin_text [figure $inside] [figure $recovery] [figure $removal] \
    [figure $zero_slack] $ends]

  # late limits at the slow corner, the hold budget and flat recovery and removal at every corner
  if {$checked} {
    dict set late_arrivals $name $arrival
    if {$arrival > $budget_max} {
      lappend failures "reset arrival: $name/core_rst_n in $mode at $corner arrives [figure $arrival] ns after the mean clock, over the budget of $budget_max ns"
    } elseif {$arrival > $limit} {
      lappend failures "reset arrival: $name/core_rst_n in $mode at $corner arrives [figure $arrival] ns after the mean clock, within the budget of $budget_max ns but short of its spare of $spare ns"
    }
  }
  if {$early < $budget_min} {
    lappend failures "reset arrival: $name/core_rst_n in $mode at $corner arrives [figure $early] ns after the mean clock, under the hold budget of $budget_min ns"
  }
  if {$recovery < 0 || $removal < 0} {
    lappend failures "reset arrival: $name in $mode at $corner misses recovery or removal (recovery $recovery, removal $removal)"
  }
}

# the copies' late arrivals against one another
set spread_line ""
if {[dict size $late_arrivals]} {
  set order [lsort -real -stride 2 -index 1 $late_arrivals]
  lassign [lrange $order 0 1] first_copy first_arrival
  lassign [lrange $order end-1 end] last_copy last_arrival
  set spread [expr {$last_arrival - $first_arrival}]
  set spread_line "spread in $mode at $corner: [figure $spread] ns from $first_copy to $last_copy, limit $spread_limit ns"
  if {[dict size $late_arrivals] < [llength $copies]} {
    lappend failures "reset arrival: the spread in $mode at $corner takes [dict size $late_arrivals] of [llength $copies] copies"
  } elseif {$spread > $spread_limit} {
    lappend failures "reset arrival: the late arrivals in $mode at $corner spread over [figure $spread] ns ($first_copy [figure $first_arrival], $last_copy [figure $last_arrival]), wider than the spread of $spread_limit ns"
  }
}

set handle [open $out/arrivals.txt w]
puts $handle [join $rows "\n"]
if {$spread_line ne ""} {
  puts $handle $spread_line
}
close $handle
set handle [open $out/cells.txt w]
puts $handle [join $cell_rows "\n"]
close $handle
puts [join $rows "\n"]
puts $spread_line
puts [join $cell_rows "\n"]
if {[llength $failures]} {
  puts [join $failures "\n"]
  error [lindex $failures 0]
}
puts "reset arrival: $mode at $corner, every copy on the plan's cells[expr {$corner eq $late_corner ? ", within the budget of $budget_max ns less the spare of $spare ns and the spread of $spread_limit ns" : ""}] and over the hold budget of $budget_min ns"
