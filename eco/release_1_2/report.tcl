source flow/common/setup.tcl
read_db $build/final/$design.odb
read_sdc $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build/final/${design}_$corner.spef
set mode $::env(MODE)

set block [ord::get_db_block]
set list [open $build/connect/touched.txt]
set touched [split [string trim [read $list]] \n]
close $list
set out [open $build/final/connections_${mode}_$corner.txt w]
puts $out "mode corner net driver loads length_um wire_delay_ns setup_slack_ns hold_slack_ns"

proc slack_through {net kind} {
  set paths [find_timing_paths -through [get_nets $net] -path_delay $kind -group_path_count 1]
  if {$paths eq {}} {
    return "-"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set spares {}

# each touched net: its driver, length, the delay from the driver to each load, and the
# worst slack of the paths through it
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "report: $name has no wires"
  }
  set length [format %.1f [ord::dbu_to_microns [$wire getLength]]]
  set driver {}
  set loads {}
  foreach term [$net getITerms] {
    set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
    if {[$term isOutputSignal]} {
      set driver $pin
      set driver_inst [$term getInst]
    } else {
      lappend loads $pin
    }
  }
  set sta_net [get_nets -quiet $name]
  set worst_delay -
  set driver_pin [get_pins -quiet $driver]
  foreach load $loads {
    set load_pin [get_pins $load]
    foreach edge {rise fall} {
      set from [get_property $driver_pin arrival_max_$edge]
      set to [get_property $load_pin arrival_max_$edge]
      if {[string is double -strict $from] && [string is double -strict $to] && abs($from) < 1e6} {
        set delay [expr {$to - $from}]
        set worst_delay [expr {$worst_delay eq "-" ? $delay : max($worst_delay, $delay)}]
      }
    }
  }
  if {$worst_delay ne "-"} {
    set worst_delay [format %.4f $worst_delay]
  }
  puts $out [format "%s %s %s %s %d %s %s %s %s" $mode $corner $name $driver [llength $loads] $length \
    $worst_delay [slack_through $name max] [slack_through $name min]]
  if {[string match spare_* [$driver_inst getName]]} {
    lappend spares $driver_inst
  }
}
close $out

# the slowest arc of each spare cell put to use, from each input that the change connected
set out [open $build/final/connections_${mode}_$corner.txt a]
foreach inst [lsort -unique $spares] {
  set output {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set output [[$term getMTerm] getName]
    }
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL" || [string match *tie* [$net getName]]} {
      continue
    }
    set from [[$term getMTerm] getName]
    with_output_to_variable arcs {
      report_dcalc -from [get_pins [$inst getName]/$from] -to [get_pins [$inst getName]/$output] -max -digits 4
    }
    set delays [regexp -all -inline {Delay = ([0-9.]+)} $arcs]
    if {$delays eq {}} {
      error "report: no arc from $from to $output of [$inst getName]"
    }
    set worst [tcl::mathfunc::max {*}[lmap {all value} $delays {set value}]]
    puts $out [format "cell %s %s %s->%s %.4f" [$inst getName] [[$inst getMaster] getName] $from $output $worst]
  }
}
close $out
