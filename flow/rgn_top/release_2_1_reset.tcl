set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc only_inst {pattern filter} {
  set cells [get_cells -quiet $pattern -filter $filter]
  if {[llength $cells] != 1} {
    error "core reset: $pattern matches [llength $cells] cells, not one"
  }
  return [[ord::get_db_block] findInst [string map {\\ {}} [get_full_name $cells]]]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "core reset: [$inst getName]/$pin is not connected"
  }
  return $net
}

# synchronizer and bypass mux
set first [only_inst u_clocks/u_core_reset/first_stage* "ref_name =~ sg13g2_sdf*"]
set second [only_inst u_clocks/u_core_reset/second_stage* "ref_name =~ sg13g2_sdf*"]
set stage_net [pin_net $first Q]
set sync_net [pin_net $second Q]
if {[pin_net $second D] ne $stage_net} {
  error "core reset: [$second getName] does not take [$first getName]"
}
set reset_port [[$block findBTerm core_rst_n] getNet]
set test_port [[$block findBTerm test_mode] getNet]
set bypass {}
foreach iterm [$sync_net getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"
      && [pin_net $inst A1] eq $reset_port && [pin_net $inst S] eq $test_port} {
    lappend bypass $inst
  }
}
if {[llength $bypass] != 1} {
  error "core reset: [llength $bypass] muxes select between [$second getName] and core_rst_n"
}
if {[[$bypass getMaster] getName] ne $reset_bypass_cell} {
  $bypass swapMaster [$db findMaster $reset_bypass_cell]
}
if {![$bypass rename core_reset_bypass]} {
  error "core reset: [$bypass getName] cannot be renamed core_reset_bypass"
}
set bypass_net [pin_net $bypass X]
if {![$bypass_net rename core_reset_sync]} {
  error "core reset: [$bypass_net getName] cannot be renamed core_reset_sync"
}

# head of the top's own reset tree, which takes every load of the mux but the copies
set head [odb::dbInst_create $block [$db findMaster $reset_head_cell] core_reset_top]
set head_net [odb::dbNet_create $block core_reset_top_n]
foreach iterm [$bypass_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $head_net
  }
}
[$head findITerm A] connect $bypass_net
[$head findITerm X] connect $head_net

# one driver for each copy's core_rst_n
set drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} {
    continue
  }
  if {![regexp {(\d+)$} [$inst getName] -> index]} {
    error "core reset: partition [$inst getName] has no copy number"
  }
  set pin [$inst findITerm core_rst_n]
  set driver [odb::dbInst_create $block [$db findMaster $reset_driver_cell] core_reset_path$index]
  set driver_net [odb::dbNet_create $block core_reset_path${index}_n]
  $pin disconnect
  $pin connect $driver_net
  [$driver findITerm A] connect $bypass_net
  [$driver findITerm X] connect $driver_net
  set box [$pin getBBox]
  lappend drivers [list $driver [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $drivers]} {
  error "core reset: no partition copy in the design"
}
global_connect

# the group at the centre of the copies' pins
set centre_x [expr {[tcl::mathop::+ {*}[lmap entry $drivers {lindex $entry 1}]] / [llength $drivers]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap entry $drivers {lindex $entry 2}]] / [llength $drivers]}]
set middle ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$centre_x < [$box xMin] || $centre_x > [$box xMax]} {
    continue
  }
  set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
  if {$middle eq "" || $distance < $middle_distance} {
    set middle $row
    set middle_distance $distance
  }
}
if {$middle eq ""} {
  error "core reset: no row crosses the copies' centre at x [expr {$centre_x / double($dbu)}] um"
}
set site_width [[$middle getSite] getWidth]
set row_height [[$middle getSite] getHeight]
set middle_y [[$middle getBBox] yMin]

# The scan chains run west to east in even stripes and east to west in odd ones, so the first stage
# stands on the side that its chain reaches first. A flop in another row of the stripe can still
# come between the two stages in the chain.
set stripe [expr {round($reset_scan_stripe * $dbu)}]
set middle_row [list $first $second $bypass $head]
if {($middle_y / $stripe) % 2} {
  set middle_row [lreverse $middle_row]
}

# copies above the centre take the row above, the others the row below, west to east by pin
set north {}
set south {}
foreach entry [lsort -integer -index 1 $drivers] {
  lassign $entry driver pin_x pin_y
  if {$pin_y > $centre_y} {
    lappend north $driver
  } else {
    lappend south $driver
  }
}

# offsets of every cell from the bypass mux, across and in rows
proc widths {insts} {
  return [tcl::mathop::+ 0 {*}[lmap inst $insts {[$inst getMaster] getWidth}]]
}
set offsets {}
set x [expr {-[widths [lrange $middle_row 0 [expr {[lsearch $middle_row $bypass] - 1}]]]}]
foreach inst $middle_row {
  lappend offsets $inst $x 0
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
set bypass_centre [expr {[[$bypass getMaster] getWidth] / 2}]
foreach group [list $north $south] step {1 -1} {
  set x [expr {($bypass_centre - [widths $group] / 2) / $site_width * $site_width}]
  foreach inst $group {
    lappend offsets $inst $x $step
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# obstacles: placed cells, and every placement blockage and keep-out
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc row_at {x0 y0 x1} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y0 && [$box xMin] <= $x0 && [$box xMax] >= $x1
        && ($x0 - [$box xMin]) % [[$row getSite] getWidth] == 0} {
      return $row
    }
  }
  return ""
}
proc group_fits {origin_x} {
  upvar #0 offsets offsets obstacles obstacles middle_y middle_y row_height row_height
  foreach {inst x step} $offsets {
    set x0 [expr {$origin_x + $x}]
    set y0 [expr {$middle_y + $step * $row_height}]
    set x1 [expr {$x0 + [[$inst getMaster] getWidth]}]
    set y1 [expr {$y0 + $row_height}]
    if {[row_at $x0 $y0 $x1] eq ""} {
      return 0
    }
    foreach box $obstacles {
      lassign $box left bottom right top
      if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
        return 0
      }
    }
  }
  return 1
}

# the bypass mux on the site nearest the centre, or the nearest free one either side of it
set row_x [[$middle getBBox] xMin]
set start [expr {$row_x + round(double($centre_x - $bypass_centre - $row_x) / $site_width) * $site_width}]
set reach [expr {round($reset_search_reach * $dbu / $site_width)}]
set origin ""
for {set shift 0} {$shift <= $reach && $origin eq ""} {incr shift} {
  foreach side {1 -1} {
    set candidate [expr {$start + $side * $shift * $site_width}]
    if {[group_fits $candidate]} {
      set origin $candidate
      break
    }
  }
}
if {$origin eq ""} {
  error "core reset: no free sites within $reset_search_reach um of the copies' centre"
}

# placed, fixed and held from the repairs
foreach {inst x step} $offsets {
  set y [expr {$middle_y + $step * $row_height}]
  set row [row_at [expr {$origin + $x}] $y [expr {$origin + $x + [[$inst getMaster] getWidth]}]]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$origin + $x}] $y
  $inst setPlacementStatus FIRM
}

# The scan stitching after global placement reconnects both stages' scan inputs and stops on a cell
# or net that may not be touched, so the two stages and their nets are held only in the place stage,
# after the chains are stitched. The mux, the buffers and the nets behind the mux are held here.
set held [lmap {inst x step} $offsets {expr {$inst in [list $first $second] ? [continue] : [$inst getName]}}]
set_dont_touch [get_cells $held]
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells [lsearch -all -inline -not -exact $held \
  core_reset_top]] -filter "direction == output"]]

foreach {inst x step} $offsets {
  lassign [$inst getLocation] x y
  puts [format "core reset: %-44s %-16s at (%.2f, %.2f) um" [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach entry $drivers {
  lassign $entry driver pin_x pin_y
  lassign [$driver getLocation] x y
  puts [format "core reset: %s drives %s, %.1f um away" [$driver getName] [[[$driver findITerm X] getNet] getName] \
    [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
}
puts [format "core reset: centre of the copies' pins (%.2f, %.2f) um, bypass mux %.1f um from it" \
  [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] \
  [expr {(abs($origin + $bypass_centre - $centre_x) + abs($middle_y + $row_height / 2 - $centre_y)) / double($dbu)}]]
