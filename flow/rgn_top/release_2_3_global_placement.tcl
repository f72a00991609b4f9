# registers beside their clock gate's group
#
# The placer weighs a register's data nets and not its clock. A register whose input comes from
# one side of the die and whose output goes to the other can land far from the rest of its clock
# gate's group, and the tree then takes a branch of the gated clock there on the upper layers.
# In release 2.3's first layout four tail registers of the lower partitions' chip queues stood
# north of the band, 690 um from their groups in the spine's south arm, and the two branches to
# them took the arm's TopMetal1 tracks at the mouths (record "Release 2.3", Layout). Each such
# register moves to its group's median before the chains are stitched by location; legalization
# puts it into a row. A register is far when it lies more than group_far_reach um from the
# median and more than group_far_ratio times the group's median distance, so that groups spread
# over an area by design, such as the shaping rings, keep their shape. At a reach of 200 um the
# canceller's output registers, which stand beside their ports 210 um from their group, moved
# into the antenna strip and took a track there; at 400 um they stay.
set group_far_reach 400.0
set group_far_ratio 5.0

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set clock_gate_cells [lmap cell [get_lib_cells -quiet */*] {
  expr {[get_property $cell is_clock_gate] ? [get_name $cell] : [continue]}
}]
if {![llength $clock_gate_cells]} {
  error "group placement: no clock gate cell in the libraries"
}
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set gates 0
set group_moves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gate_cells} {
    continue
  }
  incr gates
  set gated NULL
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set gated [$term getNet]
    }
  }
  if {$gated eq "NULL"} {
    continue
  }
  set members {}
  foreach term [$gated getITerms] {
    if {[$term isInputSignal]} {
      set member [$term getInst]
      set box [$member getBBox]
      lappend members [list $member [expr {([$box xMin] + [$box xMax]) / 2.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  if {[llength $members] < 3} {
    continue
  }
  set centre_x [median [lmap member $members {lindex $member 1}]]
  set centre_y [median [lmap member $members {lindex $member 2}]]
  set distances [lmap member $members {
    expr {abs([lindex $member 1] - $centre_x) + abs([lindex $member 2] - $centre_y)}
  }]
  set spread [median $distances]
  set limit [expr {max($group_far_reach * $dbu, $group_far_ratio * $spread)}]
  foreach member $members distance $distances {
    if {$distance <= $limit} {
      continue
    }
    set register [lindex $member 0]
    set master [$register getMaster]
    $register setLocation [expr {round($centre_x - [$master getWidth] / 2.0)}] \
      [expr {round($centre_y - [$master getHeight] / 2.0)}]
    lappend group_moves [list [$register getName] [$inst getName] [expr {$distance / $dbu}]]
  }
}
if {!$gates} {
  error "group placement: no clock gate placed"
}
foreach move $group_moves {
  lassign $move register gate distance
  puts [format "group placement: %s moved %.1f um to the median of %s's group" $register $distance $gate]
}
puts "group placement: [llength $group_moves] registers moved to their groups, $gates clock gates"
