# the tracker's logic packs against the pair's east edge, where the nets that pass it turn at its
# corners: as at the west corners, the column beyond the cut sliver holds no cells and the next two
# three to half density, here from two rows under the pair to two rows over it
set east_strip_left [expr {ceil($pair_right / $gcell) * $gcell}]
set east_strip_bottom [expr {$pair_bottom - 2 * $gcell}]
set east_strip_top [expr {$pair_bottom + $pair_height + 2 * $gcell}]
set strip [list $east_strip_left $east_strip_bottom [expr {$east_strip_left + $gcell}] $east_strip_top]
odb::dbBlockage_create $block {*}[lmap value $strip {expr {round($value * $dbu)}}]
set strip [list [expr {$east_strip_left + $gcell}] $east_strip_bottom [expr {$east_strip_left + 4 * $gcell}] \
  $east_strip_top]
set blockage [odb::dbBlockage_create $block {*}[lmap value $strip {expr {round($value * $dbu)}}]]
$blockage setMaxDensity 50
