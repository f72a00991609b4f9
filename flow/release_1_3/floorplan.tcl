# pins where release 1.2 has them, in place of those that the level's floorplan placed, since the
# placer's choice follows the netlist and the chip keeps release 1.2's pins
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed [dict create]
set handle [open $pin_table]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line ,] name layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: $pin_table names $name, which $design lacks"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  $bpin setPlacementStatus PLACED
  dict set placed $name 1
}
close $handle

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    error "pins: $pin_table has no row for [$bterm getName]"
  }
}
puts "pins: [dict size $placed] pins placed from $pin_table"
