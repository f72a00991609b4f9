# A fill cell alone in a gap between the pair's halo and the blockage beside it carries less
# implant than the rules allow, so a fill cell that touches no other cell in its row is taken out
set block [ord::get_db_block]
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set lone_fills 0
dict for {y cells} $row_cells {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] left right inst
    if {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
      continue
    }
    set touches 0
    if {$index > 0 && [lindex $cells [expr {$index - 1}] 1] == $left} {
      set touches 1
    }
    if {$index < $count - 1 && [lindex $cells [expr {$index + 1}] 0] == $right} {
      set touches 1
    }
    if {!$touches} {
      puts "lone fill: [$inst getName] ([[$inst getMaster] getName]) at ([expr {double($left) / [$block getDbUnitsPerMicron]}],\
        [expr {double($y) / [$block getDbUnitsPerMicron]}]) um"
      odb::dbInst_destroy $inst
      incr lone_fills
    }
  }
}
puts "lone fill: $lone_fills fill cells taken out"
