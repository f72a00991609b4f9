# spare groups on the globally placed cells, which the legalization that follows moves into rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech_db [ord::get_db]

# a group holds what a fix usually needs; each tie cell feeds at most eight inputs,
# which is the library's fanout limit
set group {
  inv0 sg13g2_inv_2 {A} tie0
  inv1 sg13g2_inv_2 {A} tie0
  buf0 sg13g2_buf_2 {A} tie0
  buf1 sg13g2_buf_4 {A} tie0
  nand2 sg13g2_nand2_1 {A B} tie0
  nor2 sg13g2_nor2_1 {A B} tie0
  andor sg13g2_a21o_1 {A1 A2 B1} tie1
  xor2 sg13g2_xor2_1 {A B} tie1
  mux2 sg13g2_mux2_1 {A0 A1 S} tie1
  flop sg13g2_dfrbp_1 {D CLK RESET_B} tie2
  clock_gate sg13g2_slgcp_1 {GATE SCE CLK} tie2
}
set ties {tie0 tie1 tie2}
set cells_per_group [expr {[llength $group] / 4 + [llength $ties] + 1}]

set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![string match sg13g2_fill* [$master getName]] && ![string match *TAP* [$inst getName]]} {
    incr placed
  }
}
set groups [expr {int(round($placed * $spare_share / $cells_per_group))}]
puts "spares: $placed placed cells, $groups groups of $cells_per_group"

# lattice points must lie in a row and clear of every macro and its halo
set rows [lmap row [$block getRows] {$row getBBox}]
set halo [expr {int($spare_clearance * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# occupied area in bins of ten microns, so that each group goes where its cells find room
set bin [expr {10 * $dbu}]
set occupied [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set box [$inst getBBox]
  set key [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]]
  dict incr occupied $key [expr {[$box dx] * [$box dy]}]
}
set group_area 0
foreach {name master pins tie} $group {
  set cell [$tech_db findMaster $master]
  set group_area [expr {$group_area + [$cell getWidth] * [$cell getHeight]}]
}

proc free_point {x y} {
  upvar #0 rows rows keepouts keepouts
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  foreach box $rows {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# free area in the three by three bins around a point, if all of them are free of macros
proc room {x y} {
  upvar #0 bin bin occupied occupied
  set column [expr {$x / $bin}]
  set row [expr {$y / $bin}]
  set free 0
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set centre_x [expr {($column + $i) * $bin + $bin / 2}]
      set centre_y [expr {($row + $j) * $bin + $bin / 2}]
      if {![free_point $centre_x $centre_y]} {
        return 0
      }
      set key [list [expr {$column + $i}] [expr {$row + $j}]]
      set used [expr {[dict exists $occupied $key] ? [dict get $occupied $key] : 0}]
      set free [expr {$free + $bin * $bin - $used}]
    }
  }
  return $free
}

# each lattice point moves to the nearest bin with room for twice its group, within a
# third of the pitch
proc lattice {pitch} {
  upvar #0 block block bin bin group_area group_area
  set core [$block getCoreArea]
  set reach [expr {max(1, int($pitch / 3 / $bin))}]
  set points {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
      set found {}
      for {set ring 0} {$ring <= $reach && $found eq {}} {incr ring} {
        for {set i -$ring} {$i <= $ring && $found eq {}} {incr i} {
          for {set j -$ring} {$j <= $ring && $found eq {}} {incr j} {
            if {max(abs($i), abs($j)) != $ring} {
              continue
            }
            set point_x [expr {$x + $i * $bin}]
            set point_y [expr {$y + $j * $bin}]
            if {[room $point_x $point_y] >= 2 * $group_area} {
              set found [list $point_x $point_y]
            }
          }
        }
      }
      if {$found ne {}} {
        lappend points $found
      }
    }
  }
  return $points
}

# a group midway between each named pair of macros, whatever the lattice gives there
set points {}
foreach pair $spare_between {
  set boxes {}
  foreach wrapper $pair {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match "${wrapper}/*" [string map {\\ {}} [$inst getName]]]} {
        set found $inst
      }
    }
    if {$found eq {}} {
      error "spares: no macro under $wrapper"
    }
    lappend boxes [$found getBBox]
  }
  lassign $boxes first second
  set x [expr {([$first xMin] + [$first xMax] + [$second xMin] + [$second xMax]) / 4}]
  set y [expr {([$first yMin] + [$first yMax] + [$second yMin] + [$second yMax]) / 4}]
  lappend points [list $x $y]
  puts [format "spares: group between %s at %.1f %.1f um" [join $pair " and "] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# the pitch whose lattice gives the other groups, found by bisection
set wanted [expr {$groups - [llength $points]}]
set core [$block getCoreArea]
set low [expr {$dbu * 5}]
set high [expr {max([$core dx], [$core dy])}]
for {set step 0} {$step < 40} {incr step} {
  set pitch [expr {($low + $high) / 2}]
  set grid [lattice $pitch]
  if {[llength $grid] == $wanted} {
    break
  } elseif {[llength $grid] > $wanted} {
    set low $pitch
  } else {
    set high $pitch
  }
}
if {[llength $grid] < $wanted} {
  set grid [lattice $low]
}
lappend points {*}[lrange $grid 0 [expr {$wanted - 1}]]
puts "spares: lattice pitch [format %.1f [expr {$pitch / double($dbu)}]] um, [llength $points] groups in all"

# every input tied low; the legalization after this step puts the cells into rows
set spares {}
set spare_nets {}
set number 0
foreach point $points {
  lassign $point x y
  set prefix [format spare_%02d $number]
  foreach tie $ties {
    set inst [odb::dbInst_create $block [$tech_db findMaster sg13g2_tielo] ${prefix}_$tie]
    set net [odb::dbNet_create $block ${prefix}_${tie}_low]
    [$inst findITerm L_LO] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spare_nets $net
    lappend spares $inst
  }
  set inst [odb::dbInst_create $block [$tech_db findMaster sg13g2_tiehi] ${prefix}_tiehi]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend spares $inst
  foreach {name master pins tie} $group {
    set inst [odb::dbInst_create $block [$tech_db findMaster $master] ${prefix}_$name]
    foreach pin $pins {
      [$inst findITerm $pin] connect [$block findNet ${prefix}_${tie}_low]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
  }
  incr number
}
global_connect

# the repairs keep every spare, but the flops stay free, since the tree builder stops on a
# flop that may not be touched
foreach inst $spares {
  if {[[$inst getMaster] getName] ne "sg13g2_dfrbp_1"} {
    $inst setDoNotTouch 1
  }
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
puts "spares: [llength $spares] cells in $number groups"
