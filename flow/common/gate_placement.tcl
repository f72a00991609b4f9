# each clock gate moves to the centroid of the registers it clocks, so that its branch starts
# inside its group; the other cells stay where they stand
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set gate_moves {}
set clock_gate_cells [lmap cell [get_lib_cells -quiet */*] {
  expr {[get_property $cell is_clock_gate] ? [get_name $cell] : [continue]}
}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $clock_gate_cells} {
    continue
  }
  set gated NULL
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set gated [$term getNet]
    }
  }
  if {$gated eq "NULL"} {
    continue
  }

  # the group's centroid, weighted by clock pin
  set xs {}
  set ys {}
  foreach term [$gated getITerms] {
    if {[$term isInputSignal]} {
      set box [[$term getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  if {![llength $xs]} {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2.0)}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2.0)}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  lassign [$inst getLocation] from_x from_y
  $inst setLocation $x $y
  lappend gate_moves [list $inst [expr {(abs($x - $from_x) + abs($y - $from_y)) / $dbu}]]
}

# legal rows for the gates alone
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -index 0 $gate_moves $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved_total 0.0
foreach move $gate_moves {
  set moved_total [expr {$moved_total + [lindex $move 1]}]
}
puts [format "gate placement: %d clock gates moved to their groups, %.1f um on average" [llength $gate_moves] \
  [expr {[llength $gate_moves] ? $moved_total / [llength $gate_moves] : 0.0}]]
