# power of one level at the typical corner on the workload's activity, from any stage's database
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set level $::env(LEVEL)
set stage $::env(STAGE)
set database $root/$level/$stage/$level.[expr {[info exists ::env(READ_DEF)] ? "def" : "odb"}]
set activity $::env(ACTIVITY)
set out $::env(OUT)
set wires [expr {[info exists ::env(WIRES)] ? $::env(WIRES) : "placement"}]

foreach {what file} [list database $database activity $activity] {
  if {![file exists $file]} {
    puts "FAIL $level $stage: no $what at $file"
    exit 1
  }
}
source flow/$level/setup.tcl

# typical libraries, as the sign-off power check reads them
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
foreach partition $blocks {
  read_liberty $root/$partition/views/${partition}_typ_1p20V_25C.lib
}
if {[info exists ::env(READ_DEF)]} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
  }
  foreach partition $blocks {
    read_lef $root/$partition/views/$partition.lef
  }
  read_def [file rootname $database].def
} else {
  read_db $database
}
read_sdc $::env(SDC)
set_cmd_units -time ns -capacitance pF -resistance kOhm

# clocks propagated where a tree is built; without one the sinks see the slew of the unbuffered
# nets, which the kit's register clock pin power does not depend on
set sink_drivers [get_cells -quiet -of_objects [get_pins -quiet -filter "direction == output" \
  -of_objects [get_nets -quiet -of_objects [all_registers -clock_pins]]]]
set tree_cells [get_cells -quiet -filter "ref_name =~ sg13g2_inv* || ref_name =~ sg13g2_buf*" $sink_drivers]
set clocks ideal
if {[llength $tree_cells] > 0} {
  set clocks propagated
  set_propagated_clock [all_clocks]
}

# wires from the placement, or the routed layout's typical extraction
if {$wires eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  if {![file exists $wires]} {
    puts "FAIL $level $stage: no parasitics at $wires"
    exit 1
  }
  read_spef $wires
}

# activity on each net's driver, and on the input ports
source $activity
set matched 0
set unmatched {}
foreach {name density duty} $activity_nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    lappend unmatched $name
    continue
  }
  incr matched
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -density $density -duty $duty
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$drivers ne ""} {
    set_power_activity -pins $drivers -density $density -duty $duty
  }
}

# every net that a cell drives to a load must have its own activity; spare cells drive none, and
# the ungated clock nets take the clock's, which equals the simulated one
set driven 0
set without {}
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    continue
  }
  incr driven
  if {[lindex [get_property $pin activity] 2] ni {user clock}} {
    lappend without [get_full_name $pin]
  }
}

set names [expr {[llength $activity_nets] / 3}]
puts [format "%s %s: %d of %d activity names matched, %d of %d cell outputs without their own activity" \
  $level $stage $matched $names [llength $without] $driven]
foreach name [lrange $unmatched 0 4] {
  puts "  no net $name"
}
foreach pin [lrange $without 0 4] {
  puts "  no activity at $pin"
}
if {[llength $unmatched] > 0.01 * $names || [llength $without] > 0.01 * $driven} {
  puts "FAIL $level $stage: more than 1% of the activity names or of the driven nets unmatched"
  exit 1
}

report_power -digits 6
report_power -digits 6 -format json > $out.power.json

# the figures that the summary needs beside the groups
set clock_pins [all_registers -clock_pins]
set partitions [llength [get_cells -quiet -filter "ref_name == rgn_path"]]
set figures [open $out.figures w]
puts $figures "level $level"
puts $figures "stage $stage"
puts $figures "clocks $clocks"
puts $figures "wires $wires"
puts $figures "tree_cells [llength $tree_cells]"
puts $figures "clock_pins [llength $clock_pins]"
puts $figures "partitions $partitions"
puts $figures "window_ns $activity_window_ns"
puts $figures "unknown_share $activity_unknown_share"
puts $figures "activity_names $names"
puts $figures "unmatched_names [llength $unmatched]"
puts $figures "driven_outputs $driven"
puts $figures "outputs_without_activity [llength $without]"
close $figures
