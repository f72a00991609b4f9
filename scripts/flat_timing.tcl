source scripts/flat_design.tcl
set checks $::env(CHECKS)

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

# setup slack into and out of every macro, each side held to the margin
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

# The sram check adds the release of core_rst_n into the enables of the partition's macros.
# Its delay runs from the partition's pin, and in flat from the first cell behind it, which
# takes the whole wire as the reset arrival check counts it.
set reset_check [expr {"sram" in $checks}]
set reset_sources {}
if {$reset_check} {
  set reset_budget $::env(RESET_ENABLE_BUDGET)
  set reset_required $::env(RESET_ENABLE_PATH)
  if {![string is double -strict $reset_budget] || $reset_required ni {0 1}} {
    error "flat timing: RESET_ENABLE_BUDGET '$reset_budget' must be a number and RESET_ENABLE_PATH '$reset_required' 0 or 1"
  }
  if {$scope eq "flat"} {
    foreach copy $copies {
      dict set reset_sources [get_full_name $copy]/ [get_pins [get_full_name $copy]/core_rst_n]
    }
  } elseif {$scope eq "rgn_path"} {
    dict set reset_sources "" [get_ports core_rst_n]
  }
}

# Lead of the macro clock over a partition, as the setup check of an enable sees it: the mean
# late clock at the partition's rising-edge registers less the early clock at the macro pin.
# The spread where the clock enters the partition is credited back, because both share it,
# so that flat gives the partition's own figure. Macros and clock gates are no registers here,
# as in the partition's constraints.
set register_clocks {}
proc reset_lead {level end} {
  set clock_name [get_name [$end target_clk]]
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock_name] 0] waveform] 0]]
  if {![dict exists $::register_clocks $clock_name]} {
    set times {}
    foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
      set cell [get_property $pin instance]
      if {[get_property $cell is_macro]} {
        continue
      }
      if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} {
        continue
      }
      set time [get_property $pin arrival_max_rise]
      if {![string is double -strict $time] || abs($time) > 1e6} {
        continue
      }
      set name [get_full_name $cell]
      foreach prefix [dict keys $::reset_sources] {
        if {[string match $prefix* $name]} {
          dict lappend times $prefix [expr {$time - $edge}]
        }
      }
    }
    dict set ::register_clocks $clock_name $times
  }
  set level_name [expr {$level eq "" ? $::top : [string trimright $level /]}]
  if {![dict exists $::register_clocks $clock_name $level]} {
    error "flat timing: no register of $level_name takes $clock_name"
  }
  set times [dict get $::register_clocks $clock_name $level]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  set entry_net [expr {$level eq "" ? [get_nets -of_objects [get_ports core_clk]] : [get_nets -quiet ${level}core_clk]}]
  set spread ""
  foreach load [get_pins -quiet -of_objects $entry_net -filter "direction == input"] {
    set late [get_property $load arrival_max_rise]
    set early [get_property $load arrival_min_rise]
    if {[string match $level* [get_full_name $load]] && [string is double -strict $late]
        && [string is double -strict $early] && abs($late) < 1e6 && ($spread eq "" || $late - $early < $spread)} {
      set spread [expr {$late - $early}]
    }
  }
  if {$spread eq ""} {
    error "flat timing: $clock_name shows no arrival where core_clk enters $level_name"
  }
  return [expr {$mean - [sta::time_sta_ui [$end target_clk_delay]] - $spread}]
}

set handle [open $out/sram.txt w]
set columns "%-34s %-32s %8s %8s %8s"
set heading {instance macro read write bist}
if {$reset_check} {
  append columns " %8s %8s %8s %8s"
  lappend heading reset delay budget plan
}
puts $handle [format $columns {*}$heading]
set short_resets {}
set slow_resets {}
set missing_resets {}
file delete $out/sram_reset.rpt
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $macro]
  set read [worst_of [get_pins -of_objects $macro -filter "direction == output"]]
  set write [worst_of [get_pins -of_objects $macro -filter "direction == input && name !~ *_CLK && name !~ *_BIST_*"]]
  set bist [worst_of [get_pins -of_objects $macro -filter "direction == input && name =~ *_BIST_*"]]
  set row [list $name [get_property $macro ref_name]]
  foreach slack [list $read $write $bist] {
    lappend row [figure $slack]
  }
  set sides [list $read $write $bist]
  if {"" in $sides || [tcl::mathfunc::min {*}$sides] < $sram_margin} {
    lappend short_macros $name
  }

  # worst rising path from the partition's reset into each enable, and the least spare
  # between its delay and its budget less the lead of the enable's clock pin
  if {$reset_check} {
    set reset ""
    set delay ""
    set budget ""
    set plan ""
    set level ""
    set source {}
    dict for {prefix pin} $reset_sources {
      if {[string match $prefix* $name]} {
        set level $prefix
        set source $pin
      }
    }
    if {[llength $source]} {
      set enables {}
      foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[regexp {^[AB]_(BIST_)?(MEN|WEN|REN)$} [get_property $pin name]]} {
          lappend enables $pin
        }
      }
      set ends [find_timing_paths -path_delay max -rise_through $source -to $enables \
        -group_path_count 1000 -endpoint_path_count 1]
      foreach end $ends {
        set entry ""
        foreach point [get_property $end points] {
          if {[string match $level* [get_full_name [get_property $point pin]]]} {
            set entry $point
            break
          }
        }
        if {$entry eq ""} {
          error "flat timing: the reset path to [get_full_name [get_property $end endpoint]] never enters its partition"
        }
        set slack [get_property $end slack]
        set path_delay [expr {[get_property $end arrival] - [get_property $entry arrival]}]
        # the plan's budget takes the enables' setup as 0.97 ns; the path's own takes the
        # setup that the macro's Liberty gives at the path's slew, so it is met with the margin
        set path_plan [expr {$reset_budget - [reset_lead $level $end]}]
        set path_budget [expr {$path_delay + $slack - $sram_margin}]
        if {$reset eq "" || $slack < $reset} {
          set reset $slack
        }
        if {$delay eq "" || $path_budget - $path_delay < $budget - $delay} {
          set delay $path_delay
          set budget $path_budget
          set plan $path_plan
        }
      }
      if {[llength $ends]} {
        report_checks -path_delay max -rise_through $source -to $enables -group_path_count 2 \
          -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $out/sram_reset.rpt
      }
    }
    lappend row [figure $reset] [figure $delay] [figure $budget] [figure $plan]
    if {$reset ne "" && $reset < $sram_margin} {
      lappend short_resets $name
    }
    if {$delay ne "" && $delay > $budget} {
      lappend slow_resets $name
    }
    if {[llength $source] && $reset eq "" && $reset_required} {
      lappend missing_resets $name
    }
  }
  puts $handle [format $columns {*}$row]
}
close $handle

# clock arrival at every sink, by group, and the lead of each macro over its read registers
set clock_failures {}
if {"clocks" in $checks} {
  if {$scope ne "flat"} {
    error "flat timing: the clock figures need both levels, not $scope alone"
  }

  # late arrival of a clock's rising source edge at a pin, by clock name
  proc rise_arrivals {pin} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set found {}
    foreach line [split $text "\n"] {
      if {[regexp {^\((\S+) \^\) r \S+:(\S+) f \S+:(\S+)$} [string trim $line] -> clock rise fall]} {
        if {[string is double -strict $rise]} {
          dict set found $clock $rise
        } elseif {[string is double -strict $fall]} {
          dict set found $clock $fall
        }
      }
    }
    return $found
  }

  proc level_of {name} {
    foreach copy $::copy_names {
      if {[string match $copy/* $name]} {
        return $copy
      }
    }
    return top
  }

  proc spread {values} {
    if {![llength $values]} {
      return {0 {} {} {} {}}
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list [llength $values] $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]
  }

  # sink groups
  set copy_names [lmap copy $copies { get_full_name $copy }]
  set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  set macro_names [lmap macro $macros { get_full_name $macro }]
  set groups [list top_registers {*}$copy_names all_registers top_macros path_macros all_sinks]
  set registers {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {$name ni $macro_names} {
      set level [level_of $name]
      dict set registers $name [expr {$level eq "top" ? "top_registers" : $level}]
    }
  }

  # every clock must reach every group but fabric_clk, which clocks the top's registers alone
  set reach {fabric_clk {top_registers all_registers all_sinks}}

  # sinks of each clock: register clock pins, latch enables and every macro clock pin
  set sinks {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    dict set sinks $clock_name {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_full_name [get_property $pin instance]]
      if {[dict exists $registers $cell]} {
        dict lappend sinks $clock_name [list $pin $cell [dict get $registers $cell]]
      }
    }
  }
  foreach macro $macros {
    set name [get_full_name $macro]
    set group [expr {[level_of $name] eq "top" ? "top_macros" : "path_macros"}]
    foreach pin [get_pins -of_objects $macro -filter "name =~ *_CLK"] {
      foreach clock [get_property $pin clocks] {
        dict lappend sinks [get_name $clock] [list $pin $name $group]
      }
    }
  }

  # late rise arrival at every sink; a macro stands in paths by its A_CLK
  set arrivals {}
  set sink_arrival {}
  set sink_group {}
  set unread {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    foreach sink [dict get $sinks $clock_name] {
      lassign $sink pin cell group
      set found [rise_arrivals $pin]
      if {![dict exists $found $clock_name]} {
        dict lappend unread $clock_name [get_full_name $pin]
        continue
      }
      set time [expr {[dict get $found $clock_name] - $edge}]
      dict lappend arrivals [list $clock_name $group] $time
      if {$group ni {top_macros path_macros}} {
        dict lappend arrivals [list $clock_name all_registers] $time
      }
      dict lappend arrivals [list $clock_name all_sinks] $time
      if {$group ni {top_macros path_macros} || [get_property $pin name] eq "A_CLK"} {
        dict set sink_arrival $clock_name $cell $time
        dict set sink_group $cell $group
      }
    }
  }

  # skew on real paths, launch minus capture, over the worst setup path into each endpoint;
  # the read paths from the macros are built with a lead, so they count in all_sinks alone
  set path_skews {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[catch { list [get_name [$end source_clk]] [get_name [$end target_clk]] } path_clocks]} {
      continue
    }
    lassign $path_clocks launch_clock capture_clock
    if {[catch { list [get_full_name [get_property [get_property $end startpoint] instance]] \
          [get_full_name [get_property [get_property $end endpoint] instance]] } path_cells]} {
      continue
    }
    lassign $path_cells launch capture
    if {$launch_clock ne $capture_clock || ![dict exists $sink_arrival $launch_clock $launch]
        || ![dict exists $sink_arrival $capture_clock $capture]} {
      continue
    }
    set skew [expr {[dict get $sink_arrival $launch_clock $launch] - [dict get $sink_arrival $capture_clock $capture]}]
    set capture_group [dict get $sink_group $capture]
    set keys {all_sinks}
    if {[dict get $sink_group $launch] ni {top_macros path_macros}} {
      lappend keys $capture_group
      if {$capture_group ni {top_macros path_macros}} {
        lappend keys all_registers
      }
      if {[level_of $launch] ne [level_of $capture]} {
        lappend keys boundary
      }
    }
    foreach key $keys {
      dict lappend path_skews [list $capture_clock $key] $skew
    }
  }

  # insertion delay and skew of each group
  set handle [open $out/clock_groups.txt w]
  set columns "%-5s %-6s %-10s %-13s %6s %6s %6s %6s %6s %6s %6s %6s"
  puts $handle [format $columns mode corner clock group sinks min max mean skew paths setup hold]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set needed [expr {[dict exists $reach $clock_name] ? [dict get $reach $clock_name] : $groups}]
    if {![dict exists $arrivals [list $clock_name all_sinks]]} {
      lappend clock_failures "flat timing: clock $clock_name of $mode reaches no sink"
      set needed {}
    } elseif {[dict exists $unread $clock_name]} {
      set pins [dict get $unread $clock_name]
      lappend clock_failures "flat timing: [llength $pins] sinks of $clock_name show no arrival of it, first [lindex $pins 0]"
    }
    foreach group [list {*}$groups boundary] {
      set key [list $clock_name $group]
      set times [expr {[dict exists $arrivals $key] ? [dict get $arrivals $key] : {}}]
      set skews [expr {[dict exists $path_skews $key] ? [dict get $path_skews $key] : {}}]
      lassign [spread $times] count low high mean range
      set setup [expr {[llength $skews] ? [tcl::mathfunc::max {*}$skews] : ""}]
      set hold [expr {[llength $skews] ? -[tcl::mathfunc::min {*}$skews] : ""}]
      if {$group in $needed && !$count} {
        lappend clock_failures "flat timing: clock $clock_name reaches no sink in $group"
      }
      if {$group eq "boundary"} {
        set count -
      } elseif {!$count && ![llength $skews]} {
        continue
      }
      puts $handle [format $columns $mode $corner $clock_name $group $count [figure $low] [figure $high] \
        [figure $mean] [figure $range] [llength $skews] [figure $setup] [figure $hold]]
    }
  }
  close $handle

  # lead of each macro clock over the registers that capture its read data, found both
  # from A_DOUT and by their names in the wrapper; repair buffers and inverters on the
  # way count as wire, but a register behind an odd number of inverters is not a reader
  set read_registers [expr {[info exists ::env(READ_REGISTERS)] ? $::env(READ_REGISTERS) : "read_data*"}]
  set handle [open $out/clock_leads.txt w]
  set columns "%-5s %-6s %-10s %-30s %6s %7s %6s %6s %6s"
  puts $handle [format $columns mode corner clock macro arrival readers mean earliest latest]
  foreach macro $macros {
    set name [get_full_name $macro]
    set traced {}
    set inverted {}
    set visited {}
    set front [lmap pin [get_pins -of_objects $macro -filter "name =~ A_DOUT*"] { list $pin 0 }]
    while {[llength $front]} {
      set next {}
      foreach item $front {
        lassign $item pin parity
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
          set cell [get_property $load instance]
          set cell_name [get_full_name $cell]
          if {[dict exists $registers $cell_name]} {
            if {$parity} {
              lappend inverted $cell_name
            } else {
              lappend traced $cell_name
            }
            continue
          }
          if {[get_property $cell is_buffer]} {
            set output_parity $parity
          } elseif {[get_property $cell is_inverter]} {
            set output_parity [expr {!$parity}]
          } else {
            continue
          }
          if {[dict exists $visited $cell_name $output_parity]} {
            continue
          }
          dict set visited $cell_name $output_parity 1
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend next [list $output $output_parity]
          }
        }
      }
      set front $next
    }
    set traced [lsort -unique $traced]
    set inverted [lsort -unique $inverted]
    set named {}
    foreach cell [get_cells -quiet [file dirname $name]/$read_registers] {
      if {[dict exists $registers [get_full_name $cell]]} {
        lappend named [get_full_name $cell]
      }
    }
    set named [lsort $named]
    if {![llength $traced] || ![llength $named]} {
      lappend clock_failures "flat timing: $name has no read registers found, [llength $traced] from A_DOUT and [llength $named] named [file dirname $name]/$read_registers"
      continue
    }
    if {$traced ne $named} {
      set detail [expr {[llength $inverted] ? ", [llength $inverted] more behind an odd number of inverters" : ""}]
      lappend clock_failures "flat timing: the read registers of $name found from A_DOUT ([llength $traced]) and by name ([llength $named]) differ$detail"
      continue
    }
    set clocked 0
    dict for {clock_name clock_arrivals} $sink_arrival {
      if {![dict exists $clock_arrivals $name]} {
        continue
      }
      incr clocked
      set times {}
      foreach cell $traced {
        if {[dict exists $clock_arrivals $cell]} {
          lappend times [dict get $clock_arrivals $cell]
        }
      }
      if {[llength $times] < [llength $traced]} {
        lappend clock_failures "flat timing: [expr {[llength $traced] - [llength $times]}] read registers of $name show no arrival of $clock_name"
        continue
      }
      set macro_time [dict get $clock_arrivals $name]
      lassign [spread $times] count low high mean
      puts $handle [format $columns $mode $corner $clock_name $name [figure $macro_time] $count \
        [figure [expr {$mean - $macro_time}]] [figure [expr {$low - $macro_time}]] [figure [expr {$high - $macro_time}]]]
    }
    if {!$clocked} {
      lappend clock_failures "flat timing: no clock of $mode reaches $name/A_CLK"
    }
  }
  close $handle
  set handle [open $out/clocks.txt w]
  puts $handle [exec cat $out/clock_groups.txt]
  puts $handle ""
  puts $handle [exec cat $out/clock_leads.txt]
  close $handle
  puts [exec cat $out/clocks.txt]
}

# paths between the core and the fabric trees, where both carry one clock
set crossing_failures {}
if {"crossings" in $checks} {
  if {$scope ne "flat"} {
    error "flat timing: the crossings need both levels, not $scope alone"
  }

  # registers that each clock mux reaches through the tree's cells, every register of a
  # partition copy with the copy; spare flops take no clock
  set tree_roots {core u_clocks/u_core_mux/u_cell/X fabric u_clocks/u_fabric_mux/u_cell/X}
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [get_property $pin instance]] $pin
  }
  set tree_of {}
  dict for {tree root} $tree_roots {
    set front [get_pins $root]
    set visited {}
    while {[llength $front]} {
      set next {}
      foreach pin $front {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
          set cell [get_property $load instance]
          set name [get_full_name $cell]
          if {[dict exists $visited $name]} {
            continue
          }
          dict set visited $name 1
          if {[get_property $cell is_hierarchical]} {
            foreach register [all_registers -cells] {
              if {[string match $name/* [get_full_name $register]]} {
                dict set tree_of [get_full_name $register] $tree
              }
            }
          } elseif {[dict exists $clock_pins $name]} {
            dict set tree_of $name $tree
          } else {
            lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
          }
        }
      }
      set front $next
    }
  }
  set members {core {} fabric {}}
  set unplaced {}
  dict for {name pin} $clock_pins {
    if {[dict exists $tree_of $name]} {
      dict lappend members [dict get $tree_of $name] $name
    } elseif {[llength [get_property $pin clocks]]} {
      lappend unplaced $name
    }
  }
  if {[llength $unplaced]} {
    lappend crossing_failures "flat timing: [llength $unplaced] registers lie on neither tree, first [lindex $unplaced 0]"
  }

  # launch clock latency at a register, early for hold and late for setup, from the latest
  # clock edge before the data leaves (the falling one for a lockup latch); with the time
  # at which the data leaves counted from that edge
  proc launch_latency {pin delay data_arrival} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set launch ""
    foreach line [split $text "\n"] {
      if {![regexp {^\((\S+) (\^|v)\)(.*)$} [string trim $line] -> clock_name edge times]} {
        continue
      }
      set waveform [[lindex [get_clocks $clock_name] 0] waveform]
      set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
      foreach {pair early late} [regexp -all -inline {(-?[0-9.]+):(-?[0-9.]+)} $times] {
        set time [expr {$delay eq "min" ? $early : $late}]
        if {$time <= $data_arrival && ($launch eq "" || $time > [lindex $launch 0])} {
          set launch [list $time [expr {$time - $edge_time}] [expr {$data_arrival - $time}]]
        }
      }
    }
    return [lrange $launch 1 2]
  }

  # worst hold and setup path into each endpoint of one tree from the other; a miss is
  # laid on the skew when balanced trees would have met it
  set handle [open $out/crossings.txt w]
  set columns "%-5s %-6s %-14s %-58s %-50s %8s %8s %8s %7s %7s %-5s %8s"
  puts $handle [format $columns mode corner direction endpoint startpoint hold launch capture skew data cause setup]
  set crossing_count 0
  foreach {from to} {fabric core core fabric} {
    set found {}
    foreach delay {min max} {
      foreach end [find_timing_paths -path_delay $delay -from [get_cells [dict get $members $from]] \
          -to [get_cells [dict get $members $to]] -group_path_count 1000000 -endpoint_path_count 1] {
        dict set found [get_full_name [get_property $end endpoint]] $delay $end
      }
    }
    dict for {endpoint ends} $found {
      incr crossing_count
      set hold ""
      set launch ""
      set capture ""
      set skew ""
      set data ""
      set cause -
      if {[dict exists $ends min]} {
        set end [dict get $ends min]
        set start [get_property $end startpoint]
        set hold [get_property $end slack]
        lassign [launch_latency [dict get $clock_pins [get_full_name [get_property $start instance]]] min \
          [get_property $end arrival]] launch data
        set capture [sta::time_sta_ui [$end target_clk_delay]]
        set skew [expr {$capture - $launch}]
        if {$hold < 0} {
          set cause [expr {$hold + $skew >= 0 ? "skew" : "data"}]
        }
      } else {
        set start [get_property [dict get $ends max] startpoint]
      }
      set setup [expr {[dict exists $ends max] ? [get_property [dict get $ends max] slack] : ""}]
      puts $handle [format $columns $mode $corner ${from}_$to $endpoint [get_full_name $start] [figure $hold] \
        [figure $launch] [figure $capture] [figure $skew] [figure $data] $cause [figure $setup]]
    }
  }
  close $handle
  report_checks -path_delay min -from [get_cells [dict get $members fabric]] -to [get_cells [dict get $members core]] \
    -group_path_count 5 -format full_clock_expanded -digits 3 > $out/crossings.rpt
  report_checks -path_delay min -from [get_cells [dict get $members core]] -to [get_cells [dict get $members fabric]] \
    -group_path_count 5 -format full_clock_expanded -digits 3 >> $out/crossings.rpt
  if {!$crossing_count} {
    lappend crossing_failures "flat timing: no path of $mode runs between the core and the fabric trees"
  }
  puts "[llength [dict get $members fabric]] fabric and [llength [dict get $members core]] core registers, $crossing_count crossing endpoints"
}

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
set failures {}
if {"timing" in $checks && ($setup_wns < $timing_margin || $hold_wns < $timing_margin)} {
  lappend failures "flat timing: $mode at $corner misses a slack of $timing_margin ns (setup $setup_wns, hold $hold_wns)"
}
if {"sram" in $checks && [llength $short_macros]} {
  lappend failures "flat timing: [llength $short_macros] macros have less than $sram_margin ns of setup slack: $short_macros"
}
if {[llength $short_resets]} {
  lappend failures "flat timing: [llength $short_resets] macros have less than $sram_margin ns of setup slack from core_rst_n to their enables: $short_resets"
}
if {[llength $slow_resets]} {
  lappend failures "flat timing: [llength $slow_resets] macros take longer from core_rst_n to their enables than their budget: $slow_resets"
}
if {[llength $missing_resets]} {
  lappend failures "flat timing: [llength $missing_resets] macros have no path from core_rst_n to their enables: $missing_resets"
}
lappend failures {*}$clock_failures
lappend failures {*}$crossing_failures
if {[llength $failures]} {
  puts [join $failures "\n"]
  error [lindex $failures 0]
}
