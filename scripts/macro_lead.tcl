source flow/common/setup.tcl
set out $::env(OUT)
set low $::env(LEAD_LOW)
set high $::env(LEAD_HIGH)
set expected $::env(MACRO_COUNT)
file mkdir $out

# routed layout and its parasitics
set database $build/final/$design.odb
set spef $build/final/${design}_$corner.spef
foreach file [list $database $spef] {
  if {![file exists $file]} {
    error "macro lead: $file is missing"
  }
}
read_db $database
if {[catch {with_output_to_variable messages { read_spef $spef }} message]} {
  error "macro lead: $spef does not read: $message"
}
puts $messages
if {[regexp -line {^.*(WARNING|ERROR).*$} $messages complaint]} {
  error "macro lead: $spef does not fit the layout: $complaint"
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![regexp {^Found } $name]} {
    dict set unannotated $name 1
  }
}

# functional constraints with the built tree
set ::clock_tree_built 1
with_output_to_variable messages { read_sdc sdc/${design}_func.sdc }
puts $messages
if {[regexp -line {^.*(WARNING|ERROR).*$} $messages complaint]} {
  error "macro lead: the func constraints do not read cleanly: $complaint"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Each clock sink's tree path, driver by driver back to the root, with the edge that each
# driver passes on for a rising edge at the sink. Through a clock gate or mux the walk takes
# the clock input.
proc tree_path {pin} {
  set path {}
  set edge rise
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    if {[dict exists $::unannotated [get_full_name $driver]]} {
      error "macro lead: clock driver [get_full_name $driver] has no parasitics"
    }
    lappend path [list $driver $edge]
    set cell [get_property $driver instance]
    if {[get_property $cell is_inverter]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set inputs {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $input clocks]]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      error "macro lead: [get_full_name $driver] has [llength $inputs] clock inputs"
    }
    set pin $inputs
  }
  return $path
}

proc arrival {pin delay edge} {
  set time [get_property $pin arrival_${delay}_$edge]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "macro lead: no clock arrives at [get_full_name $pin]"
  }
  return $time
}

# Lead of a macro clock pin over a register as the setup check sees it: for a reader, the
# register's early edge against the macro's late one, for a launcher the register's late edge
# against the macro's early one, each with the pessimism of the branch they share removed.
proc lead {macro_pin register_pin side} {
  set shared {}
  foreach step [tree_path $macro_pin] {
    dict set shared [get_full_name [lindex $step 0]] 1
  }
  set credit 0.0
  foreach step [tree_path $register_pin] {
    lassign $step driver edge
    if {[dict exists $shared [get_full_name $driver]]} {
      set credit [expr {[arrival $driver max $edge] - [arrival $driver min $edge]}]
      break
    }
  }
  if {$side eq "reader"} {
    return [expr {[arrival $register_pin min rise] - [arrival $macro_pin max rise] + $credit}]
  }
  return [expr {[arrival $register_pin max rise] - [arrival $macro_pin min rise] - $credit}]
}

proc clock_pin {cell} {
  set pins [get_pins -of_objects $cell -filter "is_register_clock"]
  if {[llength $pins] != 1} {
    error "macro lead: register [get_full_name $cell] has [llength $pins] clock pins"
  }
  return $pins
}

proc is_register {cell} {
  expr {![get_property $cell is_memory] && [llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]]}
}

proc figure {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.3f $value]
}

# each clock pin of every macro; the bist clock pins take the bist side's inputs, and the
# read registers at the data pins are shared by both sides
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] != $expected} {
  error "macro lead: $design holds [llength $macros] macros, not $expected"
}
set failures {}
set rows {}
set registers {}
foreach macro $macros {
  set name [get_full_name $macro]
  foreach clock [lsort [get_pins -of_objects $macro -filter "name =~ *CLK"]] {
    set pin_name [get_property $clock name]
    regexp {^([AB])_(BIST_)?CLK$} $pin_name -> port bist
    set side [expr {$bist eq "" ? "func" : "bist"}]
    set inputs {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      set input [get_property $pin name]
      if {[regexp "^${port}_${bist}\[A-Z\]" $input] && ($bist ne "" || ![string match *_BIST_* $input])
          && ![string match *CLK $input] && $input ne "${port}_DLY"} {
        lappend inputs $pin
      }
    }

    # registers that take the read data through any logic
    set readers {}
    set outputs [get_pins -quiet -of_objects $macro -filter "name =~ ${port}_DOUT*"]
    foreach end [get_fanout -from $outputs -endpoints_only] {
      set cell [get_property $end instance]
      if {$cell ne "" && [is_register $cell]} {
        dict set readers [get_full_name $cell] $cell
      }
    }

    # registers that launch its address, data and enables
    set launchers {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
      set cell [get_property $start instance]
      if {$cell ne "" && [is_register $cell]} {
        dict set launchers [get_full_name $cell] $cell
      }
    }

    set row [list $name $pin_name $side [figure [arrival $clock max rise]]]
    foreach {group kind} [list $readers reader $launchers launcher] {
      set leads {}
      dict for {register cell} $group {
        # leads count in whole picoseconds, as the tables show them
        set value [expr {round(1000.0 * [lead $clock [clock_pin $cell] $kind]) / 1000.0}]
        lappend leads $value
        lappend registers [list $name $pin_name $kind $register [figure $value]]
        if {$value < $low || $value > $high} {
          lappend failures "FAIL $name/$pin_name $kind $register lead [figure $value] ns outside $low to $high ns"
        }
      }
      if {[llength $leads]} {
        lappend row [llength $leads] [figure [tcl::mathfunc::min {*}$leads]] [figure [tcl::mathfunc::max {*}$leads]]
      } else {
        lappend row 0 - -
      }
    }
    if {[lindex $row 4] == 0 && [lindex $row 7] == 0} {
      lappend failures "FAIL $name/$pin_name has neither read nor launch registers"
    }
    lappend rows $row
  }
}

# the read port of each macro must have its readers
foreach macro $macros {
  set found 0
  foreach row $rows {
    if {[lindex $row 0] eq [get_full_name $macro] && [lindex $row 2] eq "func" && [lindex $row 4] > 0} {
      set found 1
    }
  }
  if {!$found} {
    lappend failures "FAIL [get_full_name $macro] has no read registers"
  }
}

set columns "%-6s %-5s %-30s %-11s %-5s %7s %7s %7s %7s %9s %7s %7s"
set handle [open $out/leads.txt w]
puts $handle "$design at $corner, band $low to $high ns"
puts $handle [format $columns level corner macro pin side arrival readers low high launchers low high]
foreach row $rows {
  puts $handle [format $columns $design $corner {*}$row]
}
close $handle
set handle [open $out/registers.txt w]
puts $handle [join [lmap entry $registers { join $entry " " }] "\n"]
close $handle
puts [exec cat $out/leads.txt]

if {[llength $failures]} {
  set handle [open $out/failures.txt w]
  puts $handle [join $failures "\n"]
  close $handle
  puts [join [lrange $failures 0 19] "\n"]
  error "macro lead: [llength $failures] leads of $design at $corner fall outside $low to $high ns, listed in $out/failures.txt"
}
puts "macro lead: $design at $corner, every lead within $low to $high ns"
