# die
set core [list $core_margin $core_margin \
  [expr {$partition_width - $core_margin}] [expr {$partition_height - $core_margin}]]
initialize_floorplan -site $site -die_area [list 0 0 $partition_width $partition_height] -core_area $core
source flow/common/tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $srams} {
    regsub {\\?/.*} [$inst getName] {} wrapper
    set macro($wrapper) $inst
  }
}
set master [$macro(u_chip_even) getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
lassign [lmap side {xMin yMin xMax yMax} {expr {[[$block getCoreArea] $side] / double($dbu)}}] \
  core_left core_bottom core_right core_top
proc row_below {value} {
  upvar #0 core_bottom bottom
  return [expr {$bottom + floor(($value - $bottom) / 3.78 + 1e-9) * 3.78}]
}

# macros in rows along the edges, each pin edge facing the logic: two on the north edge, one in
# the south-west corner, and a back-to-back pair between logic bands, off the west edge so that
# the bands open both ways
set north [row_below [expr {$core_top - $macro_height}]]
set east [expr {$core_left + floor(($core_right - $macro_width - $core_left) / 0.48 + 1e-9) * 0.48}]
set free [expr {$north - $core_bottom - $macro_height}]

# the pair's outline on whole global-route cells, so that no cell column or row beside it is cut
# to a sliver of its tracks
set pair_height [expr {ceil(2 * $macro_height / $gcell) * $gcell}]
set pair_gap [expr {$pair_height - 2 * $macro_height}]
set pair_bottom [expr {round(($core_bottom + $macro_height + \
  ($free - $pair_height) * (1.0 - $upper_band_share)) / $gcell) * $gcell}]
set pair_left [expr {round(($core_left + $pair_offset) / $gcell) * $gcell}]
set places [dict create \
  u_chip_even [list $core_left $north R0] \
  u_chip_odd [list $east $north R0] \
  u_ctx_phase [list $pair_left [expr {$pair_bottom + $macro_height + $pair_gap}] MX] \
  u_ctx_est_prev [list $pair_left $pair_bottom R0] \
  u_ctx_est_curr [list $core_left $core_bottom MX]]
dict for {name place} $places {
  lassign $place x y orientation
  place_macro -macro_name [$macro($name) getName] -location [list $x $y] -orientation $orientation -exact
  $macro($name) setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# the nets between the bands over and under the pair turn at its west corners: the cell column
# beside the pair holds no cells and the next two are held to half density, which leaves their
# vertical tracks to the turns
set strip [list [expr {$pair_left - $pair_strip}] $pair_bottom [expr {$pair_left - $gcell}] [expr {$pair_bottom + $pair_height}]]
set blockage [odb::dbBlockage_create $block {*}[lmap value $strip {expr {round($value * $dbu)}}]]
$blockage setMaxDensity 50
set strip [list [expr {$pair_left - $gcell}] $pair_bottom $pair_left [expr {$pair_bottom + $pair_height}]]
odb::dbBlockage_create $block {*}[lmap value $strip {expr {round($value * $dbu)}}]

# and no cells in the sliver of the cell column that its east edge cuts
set pair_right [expr {$pair_left + $macro_width}]
set sliver [list $pair_right $pair_bottom [expr {ceil($pair_right / $gcell) * $gcell}] [expr {$pair_bottom + $pair_height}]]
odb::dbBlockage_create $block {*}[lmap value $sliver {expr {round($value * $dbu)}}]

# pins: release 1.3's, at the same distance from the south-east corner; the south pins then
# reach over the top's antenna banks, so those west of the widest gap in the row move east to
# begin at south_pins_from, which keeps their order
set tech [ord::get_db_tech]
set shift_x [expr {$partition_width - $pin_table_width}]
set pins {}
set handle [open $pin_table]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line ,] name layer x0 y0 x1 y1
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: $pin_table names $name, which $design lacks"
  }
  if {$y0 > 0.0 && $x1 < $pin_table_width} {
    error "pins: $name is on neither the south nor the east edge"
  }
  lappend pins [list $name $layer [expr {$x0 + $shift_x}] $y0 [expr {$x1 + $shift_x}] $y1]
}
close $handle

set south [lsort -real [lmap pin $pins {expr {[lindex $pin 3] <= 0.0 ? [lindex $pin 2] : [continue]}}]]
set gap_at [lindex $south 0]
set gap 0.0
foreach left [lrange $south 0 end-1] right [lrange $south 1 end] {
  if {$right - $left > $gap} {
    set gap [expr {$right - $left}]
    set gap_at $right
  }
}
set move [expr {max(0.0, ceil(($south_pins_from - [lindex $south 0]) / 0.48) * 0.48)}]
if {$move > $gap - 1.92} {
  error "pins: the south row needs $move um, and its widest gap is $gap um"
}

set placed 0
foreach pin $pins {
  lassign $pin name layer x0 y0 x1 y1
  if {$y0 <= 0.0 && $x0 < $gap_at} {
    set x0 [expr {$x0 + $move}]
    set x1 [expr {$x1 + $move}]
  }
  set bterm [$block findBTerm $name]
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
puts "pins: $placed pins placed from $pin_table, moved by $shift_x um, the south row's west part by $move um more"
