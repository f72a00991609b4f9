# die
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_edge_x $die_edge_y [expr {$die_width - $die_edge_x}] [expr {$die_height - $die_edge_y}]]
source flow/common/tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
proc on_grid {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# partitions in the corners, turned so that their ports meet at the die centre
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $blocks} {
    set partition([$inst getName]) $inst
  }
}
lassign [size_of $partition(u_path0)] block_width block_height
# the west and south pair a little off the core's edge, so that the spine's and the band's edges
# fall on global-route cell boundaries
set left $partition_x
set lower $partition_y
set right [expr {$die_width - $die_edge_x - $block_width}]
set upper [expr {$die_height - $die_edge_y - $block_height}]
set corner [dict create u_path0 [list $left $upper] u_path1 [list $right $upper] u_path2 [list $left $lower] \
  u_path3 [list $right $lower]]
dict for {name orientation} $partition_orientation {
  place_macro -macro_name $name -location [dict get $corner $name] -orientation $orientation -exact
  $partition($name) setPlacementStatus FIRM
}

# band and spine between the partitions
set band_bottom [expr {$lower + $block_height}]
set band_top $upper
set spine_left [expr {$left + $block_width}]
set spine_right $right
set midline [expr {$die_height / 2.0}]

# antenna banks at the west end of the band, pins facing a strip on the midline
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $srams} {
    regsub {\\?/.*} [$inst getName] {} wrapper
    set bank($wrapper) $inst
  }
}
lassign [size_of $bank([lindex $antenna_banks 0])] bank_width bank_height
set second [expr {$left + $bank_width + $antenna_gap}]

# the strip's edges on global-route cell boundaries, so that its first and last cell rows keep
# their vertical tracks, with each bank's pin edge 0.3 um into the strip, so that its pins lie in
# the strip's cells and not in the bank's, where the router finds almost no vertical track
set upper_row [expr {floor(($band_top - $bank_height) / $gcell) * $gcell - 0.3}]
set lower_row [expr {ceil(($band_bottom + $bank_height) / $gcell) * $gcell - $bank_height + 0.3}]
set places [list \
  [list $left $upper_row R0] \
  [list $second $upper_row R0] \
  [list $left $lower_row MX] \
  [list $second $lower_row MX]]
foreach name $antenna_banks place $places {
  lassign $place x y orientation
  place_macro -macro_name [$bank($name) getName] -location [list [on_grid $x 0.48] [on_grid $y 0.005]] \
    -orientation $orientation -exact
  $bank($name) setPlacementStatus FIRM
}
set strip_bottom [expr {$lower_row + $bank_height}]
set strip_top $upper_row
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# the spine's mouths: the streams and the partitions' ports cross the band's edges there, so the
# cells around each mouth are held to a lower density to leave their tracks to the crossing nets
foreach {edge reach} [list $band_top $mouth_reach_arm $band_bottom [expr {-$mouth_reach_arm}]] {
  set mouth [list [expr {$spine_left - $mouth_reach_band}] [expr {min($edge, $edge + $reach) - ($reach > 0 ? $mouth_reach_band : 0)}] \
    [expr {$spine_right + $mouth_reach_band}] [expr {max($edge, $edge + $reach) + ($reach > 0 ? 0 : $mouth_reach_band)}]]
  set blockage [odb::dbBlockage_create $block {*}[lmap value $mouth {expr {round($value * $dbu)}}]]
  $blockage setMaxDensity $mouth_density
}

# process-monitor keep-out on all layers
# its west and south edges on global-route cell boundaries (7.2 um from the origin), and the cells
# kept out to the next boundary on the east and north, so that no cell's pin lands in a sliver of a
# cell column or row beside it; 150 um is not a whole number of cells
set keepout_x [expr {round(($die_width * $keepout_from_west - $keepout_size / 2) / $gcell) * $gcell}]
set keepout_y [expr {round(($midline - $keepout_size / 2) / $gcell) * $gcell}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
set cells_out [list $keepout_x $keepout_y [expr {ceil(($keepout_x + $keepout_size) / $gcell) * $gcell}] \
  [expr {ceil(($keepout_y + $keepout_size) / $gcell) * $gcell}]]
odb::dbBlockage_create $block {*}[lmap value $cells_out {expr {round($value * $dbu)}}]
set box [lmap value $keepout {expr {round($value * $dbu)}}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$box
  }
}
puts "keep-out: [join $keepout { }] um, cells out to [join $cells_out { }] um"

# ports: release 1.3's, moved with the spine, and the antenna ports centred on the new strip
set shift_x [expr {$left + $block_width - $pin_table_spine_left}]
set rows {}
set handle [open $pin_table]
gets $handle
while {[gets $handle line] >= 0} {
  lappend rows [split $line ,]
}
close $handle
set west [lmap row $rows {expr {[lindex $row 2] <= 0.0 ? ([lindex $row 3] + [lindex $row 5]) / 2 : [continue]}}]
set west_centre [expr {([tcl::mathfunc::min {*}$west] + [tcl::mathfunc::max {*}$west]) / 2}]
set shift_y [expr {round((($strip_bottom + $strip_top) / 2 - $west_centre) / 0.42) * 0.42}]
set tech [ord::get_db_tech]
set placed 0
foreach row $rows {
  lassign $row name layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: $pin_table names $name, which $design lacks"
  }
  if {$x0 <= 0.0} {
    set y0 [expr {$y0 + $shift_y}]
    set y1 [expr {$y1 + $shift_y}]
  } elseif {$y0 <= 0.0} {
    set x0 [expr {$x0 + $shift_x}]
    set x1 [expr {$x1 + $shift_x}]
  } elseif {$y1 >= $pin_table_height} {
    set x0 [expr {$x0 + $shift_x}]
    set x1 [expr {$x1 + $shift_x}]
    set y0 [expr {$y0 + $die_height - $pin_table_height}]
    set y1 [expr {$y1 + $die_height - $pin_table_height}]
  } else {
    error "pins: $name is on none of the west, south and north edges"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  $bpin setPlacementStatus PLACED
  incr placed
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "pins: $pin_table has no row for [$bterm getName]"
  }
}
puts "pins: $placed pins placed from $pin_table, moved by $shift_x um along the spine and $shift_y um along the band"
