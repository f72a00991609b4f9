source flow/outline.tcl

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
set left $die_edge_x
set lower $die_edge_y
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
set places [list \
  [list $left [expr {$band_top - $bank_height}] R0] \
  [list $second [expr {$band_top - $bank_height}] R0] \
  [list $left $band_bottom MX] \
  [list $second $band_bottom MX]]
foreach name $antenna_banks place $places {
  lassign $place x y orientation
  place_macro -macro_name [$bank($name) getName] -location [list [on_grid $x 0.48] [on_grid $y 0.005]] \
    -orientation $orientation -exact
  $bank($name) setPlacementStatus FIRM
}
set strip_bottom [expr {$band_bottom + $bank_height}]
set strip_top [expr {$band_top - $bank_height}]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# process-monitor keep-out on all layers
# its edges on the cell grid, so that the rails and straps it cuts end on the manufacturing grid
set keepout_x [expr {$die_edge_x + round(($die_width * $keepout_from_west - $keepout_size / 2 - $die_edge_x) / 0.48) * 0.48}]
set keepout_y [expr {$die_edge_y + round(($midline - $keepout_size / 2 - $die_edge_y) / 3.78) * 3.78}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
set box [lmap value $keepout {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$box
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$box
  }
}

# ports: antenna on the strip at the west edge, streams and control along the spine
set_io_pin_constraint -pin_names [get_ports $pins_west] -region left:$strip_bottom-$strip_top
set_io_pin_constraint -pin_names [get_ports $pins_north] -region top:$spine_left-$spine_right
set_io_pin_constraint -pin_names [get_ports $pins_south] -region bottom:$spine_left-$spine_right
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
