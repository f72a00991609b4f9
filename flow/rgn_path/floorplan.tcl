source flow/outline.tcl

# die
set core [list $core_margin $core_margin \
  [expr {$partition_width - $core_margin}] [expr {$partition_height - $core_margin}]]
initialize_floorplan -site $site -die_area [list 0 0 $partition_width $partition_height] -core_area $core
source flow/common/tracks.tcl

# macros by wrapper, each with its pin edge facing down into the logic
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $srams} {
    regsub {\\?/.*} [$inst getName] {} wrapper
    set macro($wrapper) $inst
  }
}
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
proc on_grid {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}]
}

# a column on the west edge from the north edge down, channels opening east
set core_box [$block getCoreArea]
foreach side {xMin yMin xMax yMax} {
  lappend core_edges [expr {[$core_box $side] / double($dbu)}]
}
lassign $core_edges core_left core_bottom core_right core_top
lassign [macro_size $macro([lindex $macro_column 0])] macro_width macro_height
set x [on_grid [expr {$core_right - $macro_width}] $core_left $site_width]

# the column stands off the west edge by what the channel beside it can spare, up to the gap
set column_left [on_grid [expr {min($core_left + $column_gap, \
  $x - $macro_channel - $macro_width - $site_width)}] $core_left $site_width]
set y [on_grid [expr {$core_top - $macro_height}] $core_bottom $row_height]
set column_top $y
foreach name $macro_column {
  if {$y < $core_bottom + $macro_channel} {
    error "floorplan: $name leaves no room under the column"
  }
  place_macro -macro_name [$macro($name) getName] -location [list $column_left $y] -orientation R0 -exact
  lappend column_bottoms $y
  set y [on_grid [expr {$y - $macro_channel - $macro_height}] $core_bottom $row_height]
}
set column_left [expr {[lindex [$macro([lindex $macro_column 0]) getLocation] 0] / double($dbu)}]

# the fifth macro on the north edge at the east end, at least a channel from the column
if {$x < $column_left + $macro_width + $macro_channel} {
  error "floorplan: $macro_beside does not fit beside the column"
}
place_macro -macro_name [$macro($macro_beside) getName] -location [list $x $column_top] -orientation R0 -exact
foreach name [array names macro] {
  $macro($name) setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# channels hold only a strip of registers at the pins, the rest is left to the escape routes
foreach bottom [lrange $column_bottoms 0 end-1] below [lrange $column_bottoms 1 end] {
  set channel [list $column_left [expr {$below + $macro_height}] \
    [expr {$column_left + $macro_width}] [expr {$bottom - $register_rows * $row_height}]]
  odb::dbBlockage_create $block {*}[lmap value $channel {expr {round($value * $dbu)}}]
}

# no cells west of the column, which keeps the gap for the nets that run between its macros
set gap [list $core_left [lindex $column_bottoms end] $column_left $core_top]
odb::dbBlockage_create $block {*}[lmap value $gap {expr {round($value * $dbu)}}]

# pins at the corner towards the die centre, where the top's splitters and combiner meet
set band_start 0.0
foreach {patterns band_end} $pins_east {
  set_io_pin_constraint -pin_names [get_ports $patterns] -region right:$band_start-$band_end
  set band_start $band_end
}
set band_start 0.0
foreach {patterns band_end} $pins_south {
  set_io_pin_constraint -pin_names [get_ports $patterns] \
    -region bottom:[expr {$partition_width - $band_end}]-[expr {$partition_width - $band_start}]
  set band_start $band_end
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 10 \
  -min_distance $pin_spacing -min_distance_in_tracks
