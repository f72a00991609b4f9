set run $::env(POWER_RUN)
set out $::env(POWER_SLACK)

# the run's layout and functional constraints, timed at the slow corner with the flow's parasitics
# beside the recorded DEF and the slow views of any block that the run read
package require json
set record [open [file join $run report.json]]
set inputs [dict keys [dict get [json::json2dict [read $record]] inputs]]
close $record
set libs $::env(SLOW_LIBS)
foreach input $inputs {
  if {[string match *_slow_1p08V_125C.lib $input]} { lappend libs [file join $::env(POWER_ROOT) $input] }
  if {[string match *.def $input]} { set spef [file join $::env(POWER_ROOT) [string map {.def _slow.spef} $input]] }
}
foreach lib $libs { read_liberty $lib }
read_db [file join $run layout final.odb]
read_spef $spef
source [file join $run power mode.sdc]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
report_wns

# worst setup slack at each cell's outputs; registers, macros and the clock network are left out
set table [open $out w]
puts $table "instance\tcell\tslack_ns"
foreach inst [get_cells *] {
  set cell [get_lib_cells -quiet -of_objects $inst]
  if {$cell eq "" || [get_property $cell is_memory]} continue
  if {[llength [get_lib_pins -quiet -of_objects $cell -filter is_register_clock]]} continue
  set worst ""
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} { set worst ""; break }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst ne ""} {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] $worst] \t]
  }
}
close $table
