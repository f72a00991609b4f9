# the buffer that heads the macros' reset branch, beside the core_rst_n pin in the first row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set branch [$block findInst u_macro_reset]
if {$branch eq "NULL"} {
  error "macro reset: no instance u_macro_reset in the netlist"
}
set pin_box [[lindex [[$block findBTerm core_rst_n] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set nearest ""
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $row
    set nearest_distance $distance
  }
}
set row_box [$nearest getBBox]
set site_width [[$nearest getSite] getWidth]
set width [[$branch getMaster] getWidth]
set x [expr {$pin_x - round($macro_reset_offset * $dbu) - $width}]
set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]

# west by whole sites past the row's taps and end caps
set y [$row_box yMin]
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && $inst ne $branch} {
    set box [$inst getBBox]
    if {[$box yMin] < $y + [[$branch getMaster] getHeight] && [$box yMax] > $y} {
      lappend occupied [list [$box xMin] [$box xMax]]
    }
  }
}
set free 0
while {!$free && $x > [$row_box xMin]} {
  set free 1
  foreach span $occupied {
    if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
      set free 0
      set x [expr {$x - $site_width}]
      break
    }
  }
}
if {!$free} {
  error "macro reset: no free site in the row beside core_rst_n"
}

$branch setOrient [$nearest getOrient]
$branch setLocation $x $y
$branch setPlacementStatus FIRM
set_dont_touch [get_cells u_macro_reset]
puts "macro reset: u_macro_reset at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um,\
  [format %.1f [expr {double(abs($x + $width / 2 - $pin_x) + abs($y - $pin_y)) / $dbu}]] um from core_rst_n"
