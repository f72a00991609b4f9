# the process-monitor keep-out as the top's floorplan places it, and the box that no cell may
# enter. Release 2.0 puts the keep-out's west and south edges on the global-route cells from the
# die's origin and keeps the cells out to the next cell boundary on the east and north; the
# releases before it put the keep-out on the placement grid from the core's corner.
proc keepout_boxes {width height} {
  global keepout_size keepout_from_west die_edge_x die_edge_y compact gcell
  set midline [expr {$height / 2.0}]
  if {$compact} {
    set x [expr {round(($width * $keepout_from_west - $keepout_size / 2) / $gcell) * $gcell}]
    set y [expr {round(($midline - $keepout_size / 2) / $gcell) * $gcell}]
    set cells [list $x $y [expr {ceil(($x + $keepout_size) / $gcell - 1e-9) * $gcell}] \
      [expr {ceil(($y + $keepout_size) / $gcell - 1e-9) * $gcell}]]
  } else {
    set x [expr {$die_edge_x + round(($width * $keepout_from_west - $keepout_size / 2 - $die_edge_x) / 0.48) * 0.48}]
    set y [expr {$die_edge_y + round(($midline - $keepout_size / 2 - $die_edge_y) / 3.78) * 3.78}]
    set cells [list $x $y [expr {$x + $keepout_size}] [expr {$y + $keepout_size}]]
  }
  return [list [list $x $y [expr {$x + $keepout_size}] [expr {$y + $keepout_size}]] $cells]
}
