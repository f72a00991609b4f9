source flow/common/setup.tcl
set module $::env(MODULE)
set out $::env(OUT)
file mkdir $out

read_db $build/final/$design.odb
set spef $build/final/${design}_$corner.spef
if {![file exists $spef]} {
  error "spare timing: $spef is missing"
}
read_spef $spef
read_sdc $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the module's registers by their flat names, which keep the instance name as a prefix
set registers {}
foreach register [all_registers -cells] {
  if {[string match "$module/*" [string map {\\ {}} [get_full_name $register]]]} {
    lappend registers $register
  }
}
if {![llength $registers]} {
  error "spare timing: no registers of $module"
}
set data [get_pins -of_objects $registers -filter "direction == input && !is_clock && name != RESET_B"]
set resets [get_pins -of_objects $registers -filter "name == RESET_B"]
set starts [get_pins -of_objects $registers -filter "is_clock"]
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" $::env(MACROS)]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && !is_clock"]

set handle [open $out/summary.txt w]
puts $handle "$module: [llength $registers] registers, $design, corner $corner, [file tail $::env(SDC)]"
puts $handle [format "worst setup slack of the level: %.3f ns" [sta::worst_slack -max]]
foreach {label option pins} [list into -to $data reset -to $resets out_of -from $starts \
  macro_read -from $macros macro_write -to $macro_inputs] {
  set path [lindex [find_timing_paths -path_delay max $option $pins -group_path_count 1] 0]
  if {![llength $path]} {
    error "spare timing: no path $label $module"
  }
  set slack [get_property $path slack]
  puts $handle [format "worst setup slack %-11s %s: %.3f ns, %s to %s" $label $module $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay max $option $pins -fields {slew cap fanout} -digits 3 > $out/setup_$label.rpt
}

# routed two-pin nets of the level near each length, preferring the spare group's driver:
# their wire delay as extracted, among real neighbours, and as the flow's wire values estimate it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set candidates {}
foreach net [$block getNets] {
  set terms [$net getITerms]
  if {[$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0 || [llength $terms] != 2 || [$net getWire] eq "NULL"} {
    continue
  }
  set output [lsearch -inline -all -exact [lmap term $terms {$term isOutputSignal}] 1]
  if {[llength $output] != 1} {
    continue
  }

  # a one-input driver, as the spare buffer is, with an arrival to time: a tie cell's net and one
  # that case analysis holds have none
  set driver [lindex [lmap term $terms {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  if {[llength [lmap term [[$driver getInst] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]] != 1} {
    continue
  }
  set pin [get_pins [string map {/ \\/ [ \\[ ] \\]} [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
  if {![string is double -strict [get_property $pin arrival_max_rise]] \
    || abs([get_property $pin arrival_max_rise]) > 1e6} {
    continue
  }
  lappend candidates [list $net [expr {[[$net getWire] getLength] / double($dbu)}]]
}
set chosen {}
foreach length $::env(WIRE_LENGTHS) {
  set best {}
  set best_score 1e9
  foreach candidate $candidates {
    lassign $candidate net routed
    set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
    set score [expr {abs($routed - $length) / $length + ([[$driver getMaster] getName] eq $::env(DRIVER) ? 0 : 0.1)}]
    if {$score < $best_score} {
      set best_score $score
      set best $candidate
    }
  }
  lappend chosen $best
}

proc wire_figures {net} {
  foreach term [$net getITerms] {
    set pin [get_pins [string map {/ \\/ [ \\[ ] \\]} [[$term getInst] getName]]/[[$term getMTerm] getName]]
    if {[$term isOutputSignal]} {
      set output $pin
    } else {
      set end $pin
    }
  }
  set delay [expr {max([get_property $end arrival_max_rise] - [get_property $output arrival_max_rise], \
    [get_property $end arrival_max_fall] - [get_property $output arrival_max_fall])}]
  set input [get_pins -of_objects [get_cells -of_objects $output] -filter "direction == input"]
  set cell_delay [expr {max([get_property $output arrival_max_rise] - [get_property $input arrival_max_rise], \
    [get_property $output arrival_max_fall] - [get_property $input arrival_max_fall])}]
  with_output_to_variable report { report_net -digits 4 [get_nets -of_objects $end] }
  if {![regexp {Wire capacitance: ([0-9.e-]+)} $report - capacitance]} {
    error "spare timing: no wire capacitance of [get_full_name $end]"
  }
  return [list [get_full_name $output] [get_full_name $end] [get_property $input slew_max] $cell_delay $delay \
    [get_property $end slew_max] $capacitance]
}

puts $handle "two-pin nets near the lengths, wire delay and load slew in ns, wire capacitance in pF:"
set extracted {}
foreach candidate $chosen {
  lassign $candidate net routed
  lappend extracted [wire_figures $net]
}
source flow/common/rc.tcl
estimate_parasitics -placement
foreach candidate $chosen figures $extracted {
  lassign $candidate net routed
  lassign $figures driver load input_slew cell_delay delay slew capacitance
  lassign [wire_figures $net] - - - estimated_cell estimated_delay estimated_slew estimated_capacitance
  puts $handle [format "  %-10s %7.1f um, %s (%s, input slew %.3f) to %s" [$net getName] $routed $driver \
    [get_property [get_cells -of_objects [get_pins $driver]] ref_name] $input_slew $load]
  puts $handle [format "    extracted: driver %.3f wire %.3f slew %.3f cap %.4f; estimated: driver %.3f wire %.3f slew %.3f cap %.4f" \
    $cell_delay $delay $slew $capacitance $estimated_cell $estimated_delay $estimated_slew $estimated_capacitance]
}
close $handle
puts [read [open $out/summary.txt]]
