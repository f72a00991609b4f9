# the port is timed as the views are written, without port drivers and with the parasitics read
# after the constraints, so that its paths give the figures of the level's timing model
unset -nocomplain ::env(CORNERS)
source flow/common/setup.tcl
set port_name $::env(PORT)
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/final/$design.def"}]
set spef $build/final/${design}_$corner.spef
foreach file [list $def $spef] {
  if {![file exists $file]} {
    error "trace arc: $file is missing"
  }
}
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$root/trace/$design"}]
file mkdir $out
set name [string map {[ _ ] {}} $port_name]_$corner

read_def $def
rename set_driving_cell set_driving_cell_of_level
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_of_level set_driving_cell
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
read_spef $spef

set port [get_ports -quiet $port_name]
if {![llength $port]} {
  error "trace arc: no port $port_name in $design"
}
set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
puts "trace arc: $design $port_name at $corner from $def and $spef"

# worst late and early path with the clock paths expanded, and the nets of the late one
foreach delay {max min} {
  if {![llength [find_timing_paths $side $port -path_delay $delay]]} {
    error "trace arc: no $delay path $side $port_name"
  }
  set report $out/${name}_$delay.rpt
  report_checks $side $port -path_delay $delay -format full_clock_expanded \
    -fields {slew cap input_pin net fanout} -digits 4 > $report
  puts "trace arc: $report"
}

# capacitance of each net on the late path
set file [open $out/${name}_max.rpt]
set text [read $file]
close $file
set nets {}
foreach {line net} [regexp -all -inline -line {^\s+(\S+) \(net\)$} $text] {
  dict set nets $net {}
}
set report $out/${name}_nets.rpt
file delete $report
foreach net [dict keys $nets] {
  report_net -digits 4 $net >> $report
}
puts "trace arc: $report, [dict size $nets] nets"

# an output's slew against the external load, the axis of the model's transition tables
if {$side eq "-to"} {
  set loads [expr {[info exists ::env(LOADS)] ? $::env(LOADS) : {0 0.0234 0.039 0.0648 0.108 0.18 0.3}}]
  set file [open $out/${name}_slew.txt w]
  foreach load $loads {
    set_load $load $port
    puts $file [format "%s load %.7f pF slew rise %.6f fall %.6f ns" $port_name $load \
      [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
  }
  close $file
  puts "trace arc: $out/${name}_slew.txt"
}
