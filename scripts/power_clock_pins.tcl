set run $::env(POWER_RUN)
set out $::env(POWER_CLOCK_PINS)

namespace eval ::so {}

# the inputs that the run's own power session read
set record [open [file join $run power power.tcl]]
foreach line [split [read $record] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} { eval $line }
}
close $record

foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
if {$::so::spef ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
  read_spef $::so::spef
  sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [file join $run power ports.sdc]
source $::so::annotate

# registers as the run grouped them; memories and hardened blocks are left out
set registers {}
set groups [open [file join $run power clocks.log]]
foreach line [split [read $groups] \n] {
  if {[lindex $line 0] eq "GROUP" && [lindex $line 1] eq "sequential"} {
    set inst [get_cells -quiet [lindex $line 2]]
    if {$inst eq ""} continue
    set cell [get_lib_cells -of_objects $inst]
    if {[get_property $cell is_memory]} continue
    if {[llength [get_lib_pins -quiet -of_objects $cell -filter is_register_clock]]} { lappend registers $inst }
  }
}
close $groups

# each register's internal power as the run has it, to show that this session reproduces the run
set scene [sta::cmd_scene]
foreach inst $registers {
  set as_run($inst) [lindex [sta::instance_power $inst $scene] 0]
}

# every register's pins but its clock held still (duty kept, density 0), which
# leaves each register's internal power to its clock pin; all are set before the
# first query, because a query after each change would start the power analysis again
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set port [$pin liberty_port]
    if {$port eq "NULL" || [get_property $port is_register_clock]} continue
    set name [string map {\\ {} / .} [get_full_name $pin]]
    sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name) 1]
  }
}

set table [open $out w]
puts $table "instance\tcell\tinternal_w\tclock_pin_w"
foreach inst $registers {
  set clock [lindex [sta::instance_power $inst $scene] 0]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] $as_run($inst) $clock] \t]
}
close $table
puts "registers [llength $registers]"
