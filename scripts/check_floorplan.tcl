# holds each placed level and the flow's settings to the floorplan and scan targets
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set failures 0

# a miss listed in signoff/pending under its own key stays open and is not counted
set pending_keys {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s} $line -> key]} {
      lappend pending_keys $key
    }
  }
  close $handle
}

proc fail {message {key ""}} {
  global failures pending_keys level
  if {$key ne "" && [lsearch -exact $pending_keys "floorplan-$level-$key"] >= 0} {
    puts "OPEN $message (listed as floorplan-$level-$key)"
    return
  }
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_of {object} {
  if {[catch {$object getBBox} box]} {
    set box $object
  }
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# edge of a port on the die boundary
proc port_edge {bterm} {
  lassign [box_of [[ord::get_db_block] getDieArea]] x0 y0 x1 y1
  lassign [box_of $bterm] px0 py0 px1 py1
  if {$px0 <= $x0 + 0.01} { return left }
  if {$px1 >= $x1 - 0.01} { return right }
  if {$py0 <= $y0 + 0.01} { return bottom }
  if {$py1 >= $y1 - 0.01} { return top }
  return inside
}

proc check_pin_sides {edges} {
  set block [ord::get_db_block]
  foreach {edge patterns} $edges {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          incr count
          if {[port_edge $bterm] ne $edge} {
            lappend wrong $name
          }
          break
        }
      }
    }
    if {$count == 0} {
      fail "pins: no port matches $patterns"
    } elseif {[llength $wrong]} {
      fail "pins: [llength $wrong] of $count ports off the $edge edge, such as [lrange $wrong 0 3]"
    } else {
      pass "pins: $count ports on the $edge edge"
    }
  }
}

# the macros' supply pins and grid stay on the level's layers
proc check_layers {signal_layers expected_top supply_layer} {
  set top [lindex [split $signal_layers -] end]
  if {$top ne $expected_top} {
    fail "layers: signals up to $top, the level allows $expected_top"
  } else {
    pass "layers: signals on $signal_layers"
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set limit [[$tech findLayer $supply_layer] getRoutingLevel]
  set pin_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit} {
          fail "layers: [$net getName] has a wire on [$layer getName], above $supply_layer"
          return
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[$box getTechLayer] ne "NULL"} {
            lappend pin_layers [[$box getTechLayer] getName]
          }
        }
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  if {$pin_layers ne [list $supply_layer]} {
    fail "layers: supply pins on {$pin_layers}, expected $supply_layer"
  } else {
    pass "layers: supply pins on $supply_layer, no grid above it"
  }
}

proc utilization {} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller] && [$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# scan chains from each scan input, through buffer trees and lockup latches
proc next_stage {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return [list flop $inst]
      }
      if {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
        return [list latch $inst]
      }
      if {[regexp {^sg13g2_(buf|inv)_} $master] && $pin eq "A"} {
        lappend queue [[$inst findITerm [expr {[string match sg13g2_buf* $master] ? "X" : "Y"}]] getNet]
      }
    }
  }
  return {}
}

proc chain_length {start} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $start] getNet]
  set flops 0
  set visited {}
  while {1} {
    lassign [next_stage $net] kind object
    if {$kind eq "port"} {
      return [list $flops [$object getName]]
    }
    if {$kind eq "" || [lsearch -exact $visited $object] >= 0} {
      return [list $flops {}]
    }
    lappend visited $object
    if {$kind eq "flop"} {
      incr flops
    }
    set net [[$object findITerm Q] getNet]
  }
}

proc check_scan {chains first} {
  set lengths {}
  for {set index $first} {$index < $first + $chains} {incr index} {
    lassign [chain_length "scan_in\[$index\]"] flops output
    if {$output eq ""} {
      fail "scan: scan_in\[$index\] reaches no scan output"
      return
    }
    lappend lengths $flops
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$shortest < 0.85 * $longest} {
    fail "scan: chain lengths $lengths differ by more than 15%"
  } else {
    pass "scan: $chains chains of $lengths flops"
  }
}

proc read_level {level} {
  global kit root
  set tech [ord::get_db_tech]
  if {$tech eq "NULL"} {
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
    foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
      read_lef $kit/sg13g2_sram/lef/$sram.lef
    }
  }
  if {$level eq "rgn_top"} {
    read_lef $root/rgn_path/views/rgn_path.lef
  }
  read_def $::env(DEF)
}

set level $::env(LEVEL)
if {![info exists ::env(DEF)]} {
  set ::env(DEF) $root/$level/place/$level.def
}
if {![file exists $::env(DEF)]} {
  fail "$level: no placed design"
  exit 1
}
source flow/$level/setup.tcl
if {[info exists ::env(RELEASE)]} {
  source flow/$level/release_[string map {. _} $::env(RELEASE)].tcl
}
source flow/outline.tcl
read_level $level
set block [ord::get_db_block]
lassign [box_of [$block getDieArea]] die_left die_bottom die_right die_top
set width [expr {$die_right - $die_left}]
set height [expr {$die_top - $die_bottom}]
puts "$level: die $width x $height um"

if {$level eq "rgn_path"} {

  # utilization of the partition's own area
  lassign [utilization] cells macros
  set share [expr {($cells + $macros) / ($width * $height)}]
  if {$share > 0.62} {
    fail "utilization [format %.1f [expr {$share * 100}]]% over the 62% target" utilization
  } else {
    pass "utilization [format %.1f [expr {$share * 100}]]% (cells [format %.0f $cells] um2, macros [format %.0f $macros] um2)"
  }

  # macros face the logic with their pin edge, which is the bottom edge at R0 and the top at MX
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $srams} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 5} {
    fail "macros: [llength $macros] of the five context and chip macros"
  }
  set channel_limit 0.6
  set tech [ord::get_db_tech]
  set horizontal_tracks_per_um 0.0
  lassign [split $signal_layers -] low high
  for {set level_index [[$tech findLayer $low] getRoutingLevel]} \
      {$level_index <= [[$tech findLayer $high] getRoutingLevel]} {incr level_index} {
    set layer [$tech findRoutingLayer $level_index]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set horizontal_tracks_per_um [expr {$horizontal_tracks_per_um + 1.0 / [microns [$layer getPitch]]}]
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    lassign [box_of $inst] x0 y0 x1 y1
    if {$orientation eq "R0"} {
      set facing [list $x0 [expr {$y0 - $macro_channel + 0.01}] $x1 $y0]
    } elseif {$orientation eq "MX"} {
      set facing [list $x0 $y1 $x1 [expr {$y1 + $macro_channel - 0.01}]]
    } else {
      fail "macros: $name at $orientation turns its pin edge sideways"
      continue
    }
    lassign $facing fx0 fy0 fx1 fy1
    if {$fy0 < $die_bottom || $fy1 > $die_top} {
      fail "macros: $name faces the die edge within $macro_channel um"
      continue
    }
    set blocked 0
    foreach other $macros {
      if {$other ne $inst && [overlaps $facing [box_of $other]]} {
        set blocked 1
      }
    }
    if {$blocked} {
      fail "macros: $name has another macro within $macro_channel um of its pin edge"
      continue
    }

    # a channel towards another macro's back carries the escape nets sideways
    set across [list $x0 [expr {$y0 - 2 * $macro_channel}] $x1 $y0]
    set channel_macro {}
    foreach other $macros {
      if {$other ne $inst && [overlaps $across [box_of $other]]} {
        set channel_macro $other
      }
    }
    if {$channel_macro eq ""} {
      pass "macros: $name at $orientation faces open logic"
      continue
    }
    set channel [expr {$y0 - [lindex [box_of $channel_macro] 3]}]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set tied 0
      foreach other [$net getITerms] {
        if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        lappend nets [$net getName]
      }
    }
    set escape [llength [lsort -unique $nets]]
    set tracks [expr {int($channel * $horizontal_tracks_per_um)}]
    set open_side [expr {$x0 > $die_left + $macro_channel || $x1 < $die_right - $macro_channel}]
    if {!$open_side} {
      fail "macros: the channel under $name is closed at both ends"
    } elseif {$escape > $channel_limit * $tracks} {
      fail "macros: $name has $escape escape nets in a channel of $tracks tracks ([format %.0f [expr {100.0 * $escape / $tracks}]]%)"
    } else {
      pass "macros: $name at $orientation, channel [format %.1f $channel] um, $escape escape nets on $tracks tracks ([format %.0f [expr {100.0 * $escape / $tracks}]]%)"
    }
  }

  # no row of macros spans the width: every horizontal line keeps an opening of a channel or more
  set rows {}
  foreach inst $macros {
    lappend rows [expr {([lindex [box_of $inst] 1] + [lindex [box_of $inst] 3]) / 2}]
  }
  foreach y [lsort -unique -real $rows] {
    set spans {}
    foreach inst $macros {
      lassign [box_of $inst] x0 y0 x1 y1
      if {$y0 <= $y && $y <= $y1} {
        lappend spans [list $x0 $x1]
      }
    }
    set edge $die_left
    set opening 0.0
    foreach span [lsort -real -index 0 $spans] {
      set opening [expr {max($opening, [lindex $span 0] - $edge)}]
      set edge [expr {max($edge, [lindex $span 1])}]
    }
    set opening [expr {max($opening, $die_right - $edge)}]
    if {$opening < $macro_channel} {
      fail "macros: the row at y [format %.1f $y] spans the partition, widest opening [format %.1f $opening] um"
    } else {
      pass "macros: the row at y [format %.1f $y] leaves an opening of [format %.1f $opening] um"
    }
  }

  check_pin_sides [list right [concat {*}[dict keys $pins_east]] bottom [concat {*}[dict keys $pins_south]]]
  check_layers $signal_layers Metal5 TopMetal1
  check_scan $scan_chains 0
}

if {$level eq "rgn_top"} {

  # outline against the allotment
  set area [expr {$width * $height}]
  set aspect [expr {$width / $height}]
  if {$area > 7.0e6} {
    fail "outline [format %.3f [expr {$area / 1e6}]] mm2 over the 7 mm2 allotment" outline
  } else {
    pass "outline [format %.3f [expr {$area / 1e6}]] mm2"
  }
  if {$aspect < 1.39 || $aspect > 1.41} {
    fail "outline aspect [format %.3f $aspect], expected 1.4"
  } else {
    pass "outline aspect [format %.3f $aspect]"
  }

  # partitions in their quadrants, turned towards the centre
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
      lappend partitions $inst
    }
  }
  set centre_x [expr {($die_left + $die_right) / 2}]
  set centre_y [expr {($die_bottom + $die_top) / 2}]
  set quadrant [dict create u_path0 {left top R0} u_path1 {right top MY} u_path2 {left bottom MX} u_path3 {right bottom R180}]
  set partition_area 0.0
  foreach inst $partitions {
    set name [$inst getName]
    lassign [box_of $inst] x0 y0 x1 y1
    set partition_area [expr {$partition_area + ($x1 - $x0) * ($y1 - $y0)}]
    set side [expr {$x1 <= $centre_x ? "left" : ($x0 >= $centre_x ? "right" : "middle")}]
    set half [expr {$y0 >= $centre_y ? "top" : ($y1 <= $centre_y ? "bottom" : "middle")}]
    set placed [list $side $half [$inst getOrient]]
    if {![dict exists $quadrant $name] || [dict get $quadrant $name] ne $placed} {
      fail "partitions: $name at $placed"
    } else {
      pass "partitions: $name at $placed"
    }
  }
  if {[llength $partitions] != 4} {
    fail "partitions: [llength $partitions] of four"
  }

  # the top's own area holds its cells and banks at 62%
  lassign [utilization] cells macros
  set banks [expr {$macros - $partition_area}]
  set share [expr {($cells + $banks) / ($area - $partition_area)}]
  if {$share > 0.62} {
    fail "utilization of the top's area [format %.1f [expr {$share * 100}]]% over the 62% target"
  } else {
    pass "utilization of the top's area [format %.1f [expr {$share * 100}]]%"
  }

  # antenna banks: above the midline at R0, below at MX, pins facing the strip between
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $srams} {
      continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set expected [expr {$y0 >= $centre_y ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      fail "banks: [$inst getName] at [$inst getOrient], its pins turn away from the midline"
    } else {
      pass "banks: [$inst getName] at [$inst getOrient]"
    }
  }

  # process-monitor keep-out: no cell, no wire, every layer obstructed
  # on the cell grid from the core's corner, as the floorplan snaps it
  set keepout_x [expr {$die_left + $die_edge_x + round(($width * $keepout_from_west - $keepout_size / 2 - $die_edge_x) / 0.48) * 0.48}]
  set keepout_y [expr {$die_edge_y + round(($centre_y - $keepout_size / 2 - $die_edge_y) / 3.78) * 3.78}]
  set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
  set inner [list [expr {$keepout_x + 0.5}] [expr {$keepout_y + 0.5}] \
    [expr {$keepout_x + $keepout_size - 0.5}] [expr {$keepout_y + $keepout_size - 0.5}]]
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    set box [box_of $blockage]
    if {[overlaps $box $inner] && [lindex $box 0] <= $keepout_x + 0.5 && [lindex $box 2] >= $keepout_x + $keepout_size - 0.5
        && [lindex $box 1] <= $keepout_y + 0.5 && [lindex $box 3] >= $keepout_y + $keepout_size - 0.5} {
      set placement_blocked 1
    }
  }
  set obstructed {}
  foreach obstruction [$block getObstructions] {
    set box [box_of $obstruction]
    if {[lindex $box 0] <= $keepout_x + 0.5 && [lindex $box 2] >= $keepout_x + $keepout_size - 0.5
        && [lindex $box 1] <= $keepout_y + 0.5 && [lindex $box 3] >= $keepout_y + $keepout_size - 0.5} {
      lappend obstructed [[$obstruction getBBox] getTechLayer]
    }
  }
  set missing {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [lsearch -exact $obstructed $layer] < 0} {
      lappend missing [$layer getName]
    }
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlaps [box_of $inst] $inner]} {
      lappend intruders [$inst getName]
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[overlaps [box_of $wire] $inner]} {
          lappend intruders "[$net getName] wire"
        }
      }
    }
  }
  if {!$placement_blocked} {
    fail "keep-out: no placement blockage over the 150 um square at [format %.1f $keepout_x] [format %.1f $keepout_y]"
  } elseif {[llength $missing]} {
    fail "keep-out: no obstruction on [join $missing]"
  } elseif {[llength $intruders]} {
    fail "keep-out: [llength $intruders] objects inside, such as [lrange $intruders 0 3]"
  } else {
    pass "keep-out: 150 um square at [format %.1f $keepout_x] [format %.1f $keepout_y], empty and obstructed on every layer"
  }

  check_pin_sides [list left $pins_west top $pins_north bottom $pins_south]
  check_layers $signal_layers TopMetal1 TopMetal2
  check_scan $scan_chains 0
}

if {$failures} {
  puts "$level: $failures failed"
  exit 1
}
puts "$level: all passed"
