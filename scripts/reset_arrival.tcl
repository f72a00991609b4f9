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

set budget_max $::env(RESET_BUDGET_MAX)
set budget_min $::env(RESET_BUDGET_MIN)
foreach value [list $budget_max $budget_min] {
  if {![string is double -strict $value]} {
    error "reset arrival: the budget '$budget_max' '$budget_min' is not a pair of numbers"
  }
}

# the synchronizer stage that releases the core reset
set source_name $::env(RESET_SOURCE)
set synchronizer [get_cells -quiet $source_name]
if {[llength $synchronizer] != 1} {
  error "reset arrival: $source_name matches [llength $synchronizer] cells, not one"
}
set launch_clocks [get_property [get_pins [get_full_name $synchronizer]/CLK] clocks]
if {![llength $launch_clocks]} {
  error "reset arrival: no clock of $mode reaches [get_full_name $synchronizer]"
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

set columns "%-5s %-6s %-8s %7s %7s %7s %8s %8s %7s %7s %9s %9s %9s %5s"
set rows [list [format $columns mode corner copy mean driver early arrival budget margin inside \
  recovery removal zero_slack ends]]
set failures {}
file delete $out/paths.rpt
foreach copy $copies {
  set name [get_full_name $copy]
  if {![dict exists $register_pins $name]} {
    lappend failures "reset arrival: no register of $name is clocked by $clock_name"
    continue
  }
  set times {}
  foreach pin [dict get $register_pins $name] {
    set window [rise_window $pin $clock_name]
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
  set pin [get_pins -quiet $name/core_rst_n]
  set inner_net [get_nets -quiet $name/core_rst_n]
  if {![llength $pin] || ![llength $inner_net]} {
    lappend failures "reset arrival: $name has no core_rst_n pin with its net inside"
    continue
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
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
  lappend rows [format $columns $mode $corner $name [figure $mean] [figure $driver] [figure $early] \
    [figure $arrival] [figure $budget_max] [figure [expr {$budget_max - $arrival}]] [figure $inside] \
    [figure $recovery] [figure $removal] [figure $zero_slack] $ends]
  if {$arrival > $budget_max} {
    lappend failures "reset arrival: $name/core_rst_n in $mode at $corner arrives [figure $arrival] ns after the mean clock, over the budget of $budget_max ns"
  }
  if {$early < $budget_min} {
    lappend failures "reset arrival: $name/core_rst_n in $mode at $corner arrives [figure $early] ns after the mean clock, under the hold budget of $budget_min ns"
  }
  if {$recovery < 0 || $removal < 0} {
    lappend failures "reset arrival: $name in $mode at $corner misses recovery or removal (recovery $recovery, removal $removal)"
  }
}

set handle [open $out/arrivals.txt w]
puts $handle [join $rows "\n"]
close $handle
puts [join $rows "\n"]
if {[llength $failures]} {
  puts [join $failures "\n"]
  error [lindex $failures 0]
}
puts "reset arrival: $mode at $corner, every copy within the budget of $budget_max ns"
