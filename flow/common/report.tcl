report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $build/$stage/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $build/$stage/hold.rpt
report_failing_paths -format tsv -max_count 200 -file $build/$stage/failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/$stage/limits.rpt

# paths into and out of every macro
proc worst_of {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set sram_report [open $build/$stage/sram.rpt w]
set sram_worst 1e9
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set read [worst_of [get_pins -of_objects $cell -filter "direction == output"]]
  set write [worst_of [get_pins -of_objects $cell -filter "direction == input && name !~ *_CLK"]]
  puts $sram_report [format "%-28s read %8.3f write %8.3f" [get_full_name $cell] $read $write]
  set sram_worst [expr {min($sram_worst, $read, $write)}]
}
close $sram_report

# utilization: cells and macros over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

set figures [open $build/$stage/figures.txt w]
puts $figures "wns [format %.3f [sta::worst_slack -max]]"
puts $figures "tns [format %.3f [sta::total_negative_slack -max]]"
puts $figures "hold [format %.3f [sta::worst_slack -min]]"
puts $figures "hold_tns [format %.3f [sta::total_negative_slack -min]]"
puts $figures "sram [format %.3f $sram_worst]"
puts $figures "cells $cells"
puts $figures "cell_area [format %.0f $cell_area]"
puts $figures "macro_area [format %.0f $macro_area]"
puts $figures "utilization [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"
close $figures
puts [read [open $build/$stage/figures.txt]]
