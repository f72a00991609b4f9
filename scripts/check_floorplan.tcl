# holds each placed level and the flow's settings to the floorplan and scan targets
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set failures 0

# a miss listed in signoff/pending under its own key, which ends in the release that it holds
# for, stays open and is not counted; a check of any other release fails on it
set release [expr {[info exists ::env(RELEASE)] ? $::env(RELEASE) : ""}]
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
  global failures pending_keys level release
  set listed floorplan-$level-$key-$release
  if {$key ne "" && $release ne "" && [lsearch -exact $pending_keys $listed] >= 0} {
    puts "OPEN $message (listed as $listed)"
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

# ports along each edge in the order of the release's pin table
proc check_pin_order {table} {
  set block [ord::get_db_block]
  set rows [dict create]
  set handle [open $table]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name layer x0 y0 x1 y1
    dict set rows $name [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  close $handle
  set edges [dict create]
  set missing {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $rows $name]} {
      lappend missing $name
      continue
    }
    set edge [port_edge $bterm]
    lassign [box_of $bterm] px0 py0 px1 py1
    lassign [dict get $rows $name] table_x table_y
    if {$edge in {left right}} {
      dict lappend edges $edge [list $name $table_y [expr {($py0 + $py1) / 2}]]
    } else {
      dict lappend edges $edge [list $name $table_x [expr {($px0 + $px1) / 2}]]
    }
  }
  if {[llength $missing]} {
    fail "pin order: [llength $missing] ports without a row in $table, such as [lrange $missing 0 3]"
    return
  }
  dict for {edge entries} $edges {
    set swapped {}
    set previous {}
    foreach entry [lsort -real -index 1 [lsort -index 0 $entries]] {
      if {$previous ne "" && [lindex $entry 2] < [lindex $previous 2] - 0.005} {
        lappend swapped "[lindex $previous 0] before [lindex $entry 0]"
      }
      set previous $entry
    }
    if {[llength $swapped]} {
      fail "pin order: [llength $swapped] ports on the $edge edge out of the order of $table, such as [lrange $swapped 0 1]"
    } else {
      pass "pin order: [llength $entries] ports on the $edge edge in the order of $table"
    }
  }
}

# signal nets at a macro's pins, less those tied off
proc escape_nets {inst} {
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
  return [lsort -unique $nets]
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
set outline flow/outline.tcl
if {$release ne ""} {
  set tag [string map {. _} $release]
  source flow/$level/release_$tag.tcl
  if {[file exists flow/release_$tag/outline.tcl]} {
    set outline flow/release_$tag/outline.tcl
  } elseif {$release in {2.1 2.2 2.3 2.4}} {
    set outline flow/release_2_0/outline.tcl
  }
}
source $outline
source scripts/keepout.tcl

# release 2.0's compact outline: the partition's macros in rows along its edges, and the top's
# keep-out on the global-route cells
set compact [expr {$release in {2.0 2.1 2.2 2.3 2.4}}]
if {![info exists ::env(UTILIZATION_TARGET)]} {
  fail "$level: no utilization target"
  exit 1
}
set target $::env(UTILIZATION_TARGET)
read_level $level
set block [ord::get_db_block]
lassign [box_of [$block getDieArea]] die_left die_bottom die_right die_top
set width [expr {$die_right - $die_left}]
set height [expr {$die_top - $die_bottom}]
puts "$level: die $width x $height um, outline from $outline"

if {$level eq "rgn_path"} {

  # outline
  if {abs($width - $partition_width) > 0.005 || abs($height - $partition_height) > 0.005} {
    fail "outline: die $width x $height um against the outline's $partition_width x $partition_height um"
  } else {
    pass "outline: die as the outline gives it"
  }

  # utilization of the partition's own area
  lassign [utilization] cells macros
  set share [expr {($cells + $macros) / ($width * $height)}]
  if {$share > $target / 100.0} {
    fail "utilization [format %.1f [expr {$share * 100}]]% over the $target% target" utilization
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
      set across [list $x0 [expr {$y0 - 2 * $macro_channel}] $x1 $y0]
    } elseif {$orientation eq "MX"} {
      set facing [list $x0 $y1 $x1 [expr {$y1 + $macro_channel - 0.01}]]
      set across [list $x0 $y1 $x1 [expr {$y1 + 2 * $macro_channel}]]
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

    # a channel towards another macro carries the escape nets sideways, and those of the other
    # macro too where its pin edge faces this one
    set channel_macro {}
    set channel 0.0
    foreach other $macros {
      if {$other eq $inst || ![overlaps $across [box_of $other]]} {
        continue
      }
      lassign [box_of $other] ox0 oy0 ox1 oy1
      set distance [expr {$orientation eq "R0" ? $y0 - $oy1 : $oy0 - $y1}]
      if {$channel_macro eq "" || $distance < $channel} {
        set channel_macro $other
        set channel $distance
      }
    }
    if {$channel_macro eq ""} {
      pass "macros: $name at $orientation faces open logic"
      continue
    }
    set nets [escape_nets $inst]
    set sharing ""
    set other_orientation [$channel_macro getOrient]
    if {($orientation eq "R0" && $other_orientation eq "MX") || ($orientation eq "MX" && $other_orientation eq "R0")} {
      set nets [concat $nets [escape_nets $channel_macro]]
      set sharing " with those of [$channel_macro getName]"
    }
    set escape [llength [lsort -unique $nets]]
    set tracks [expr {int($channel * $horizontal_tracks_per_um)}]
    set open_side [expr {$x0 > $die_left + $macro_channel || $x1 < $die_right - $macro_channel}]
    if {!$open_side} {
      fail "macros: the channel at $name's pin edge is closed at both ends"
    } elseif {$escape > $channel_limit * $tracks} {
      fail "macros: $name has $escape escape nets$sharing in a channel of $tracks tracks ([format %.0f [expr {100.0 * $escape / $tracks}]]%)"
    } else {
      pass "macros: $name at $orientation, channel [format %.1f $channel] um, $escape escape nets$sharing on $tracks tracks ([format %.0f [expr {100.0 * $escape / $tracks}]]%)"
    }
  }

  # no row of macros spans the width: every horizontal line keeps an opening of a channel or more,
  # but for a row along the core's north or south edge, beyond which no logic lies
  set core_left [expr {$die_left + $core_margin}]
  set core_bottom [expr {$die_bottom + $core_margin}]
  set core_right [expr {$die_right - $core_margin}]
  set core_top [expr {$die_top - $core_margin}]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [microns [$site getHeight]]
  set site_width [microns [$site getWidth]]
  set rows {}
  foreach inst $macros {
    lappend rows [expr {([lindex [box_of $inst] 1] + [lindex [box_of $inst] 3]) / 2}]
  }
  foreach y [lsort -unique -real $rows] {
    set spans {}
    set north 1
    set south 1
    foreach inst $macros {
      lassign [box_of $inst] x0 y0 x1 y1
      if {$y0 <= $y && $y <= $y1} {
        lappend spans [list $x0 $x1]
        set north [expr {$north && $core_top - $y1 < $row_height}]
        set south [expr {$south && $y0 - $core_bottom < $row_height}]
      }
    }
    set edge $die_left
    set opening 0.0
    foreach span [lsort -real -index 0 $spans] {
      set opening [expr {max($opening, [lindex $span 0] - $edge)}]
      set edge [expr {max($edge, [lindex $span 1])}]
    }
    set opening [expr {max($opening, $die_right - $edge)}]
    if {$opening >= $macro_channel} {
      pass "macros: the row at y [format %.1f $y] leaves an opening of [format %.1f $opening] um"
    } elseif {$north || $south} {
      pass "macros: the row at y [format %.1f $y] lies along the [expr {$north ? "north" : "south"}] edge"
    } else {
      fail "macros: the row at y [format %.1f $y] spans the partition, widest opening [format %.1f $opening] um"
    }
  }

  # release 2.0: two macros on the north edge, one in the south-west corner, and a back-to-back
  # pair a channel or more off the west edge, open to the east
  if {$compact} {
    set places [dict create u_chip_even {R0 north west} u_chip_odd {R0 north east} \
      u_ctx_est_curr {MX south west} u_ctx_phase {MX pair upper} u_ctx_est_prev {R0 pair lower}]
    set placed [dict create]
    foreach inst $macros {
      regsub {\\?/.*} [$inst getName] {} wrapper
      dict set placed $wrapper $inst
    }
    dict for {wrapper place} $places {
      if {![dict exists $placed $wrapper]} {
        fail "macros: no macro in $wrapper"
        continue
      }
      set inst [dict get $placed $wrapper]
      lassign [box_of $inst] x0 y0 x1 y1
      set wrong {}
      if {[$inst getOrient] ne [lindex $place 0]} {
        lappend wrong "at [$inst getOrient]"
      }
      foreach side [lrange $place 1 end] {
        switch $side {
          north { set off [expr {$core_top - $y1 >= $row_height}] }
          south { set off [expr {$y0 - $core_bottom >= $row_height}] }
          west { set off [expr {$x0 - $core_left >= $site_width}] }
          east { set off [expr {$core_right - $x1 >= $site_width}] }
          pair { set off [expr {$x0 - $core_left < $macro_channel || $core_right - $x1 < $macro_channel}] }
          upper - lower { set off 0 }
        }
        if {$off} {
          lappend wrong "off the [expr {$side eq "pair" ? "pair's place a channel from the west and east edges" : "$side edge"}]"
        }
      }
      if {[llength $wrong]} {
        fail "macros: $wrapper [join $wrong {, }], expected [join $place { }]"
      } else {
        pass "macros: $wrapper at [join $place { }]"
      }
    }
    if {[dict exists $placed u_ctx_phase] && [dict exists $placed u_ctx_est_prev]} {
      lassign [box_of [dict get $placed u_ctx_phase]] ux0 uy0 ux1 uy1
      lassign [box_of [dict get $placed u_ctx_est_prev]] lx0 ly0 lx1 ly1
      set gap [expr {$uy0 - $ly1}]
      if {abs($ux0 - $lx0) > 0.005 || $gap < 0.0 || $gap >= $gcell} {
        fail "macros: u_ctx_phase is not back to back over u_ctx_est_prev (gap [format %.2f $gap] um, x [format %.2f $ux0] and [format %.2f $lx0] um)"
      } else {
        pass "macros: u_ctx_phase back to back over u_ctx_est_prev, [format %.2f $gap] um apart"
      }
    }
  }

  check_pin_sides [list right [concat {*}[dict keys $pins_east]] bottom [concat {*}[dict keys $pins_south]]]
  if {[info exists pin_table]} {
    check_pin_order $pin_table
  }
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
  if {abs($width - $die_width) > 0.005 || abs($height - $die_height) > 0.005} {
    fail "outline: die $width x $height um against the outline's $die_width x $die_height um"
  } else {
    pass "outline: die as the outline gives it"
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
  set spine_left $die_left
  set spine_right $die_right
  set band_bottom $die_bottom
  set band_top $die_top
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
    set spine_left [expr {$side eq "left" ? max($spine_left, $x1) : $spine_left}]
    set spine_right [expr {$side eq "right" ? min($spine_right, $x0) : $spine_right}]
    set band_bottom [expr {$half eq "bottom" ? max($band_bottom, $y1) : $band_bottom}]
    set band_top [expr {$half eq "top" ? min($band_top, $y0) : $band_top}]
  }
  if {[llength $partitions] != 4} {
    fail "partitions: [llength $partitions] of four"
  }

  # spine and band between them as the outline gives them
  set spine [expr {$spine_right - $spine_left}]
  set band [expr {$band_top - $band_bottom}]
  if {abs($spine - $spine_width) > 0.005 || abs($band - $band_height) > 0.005} {
    fail "outline: spine [format %.2f $spine] um and band [format %.2f $band] um against the outline's $spine_width and $band_height um"
  } else {
    pass "outline: spine [format %.2f $spine] um, band [format %.2f $band] um"
  }

  # the top's own area holds its cells and banks within the target
  lassign [utilization] cells macros
  set banks [expr {$macros - $partition_area}]
  set share [expr {($cells + $banks) / ($area - $partition_area)}]
  if {$share > $target / 100.0} {
    fail "utilization of the top's area [format %.1f [expr {$share * 100}]]% over the $target% target"
  } else {
    pass "utilization of the top's area [format %.1f [expr {$share * 100}]]%"
  }

  # process-monitor keep-out, on the grid of the release's floorplan
  lassign [keepout_boxes $width $height] keepout cells_out
  lassign $keepout keepout_x keepout_y keepout_right keepout_top

  # antenna banks in the band west of the keep-out: above the midline at R0, below at MX, pins
  # facing the strip between
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $srams} {
      continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set expected [expr {$y0 >= $centre_y ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      fail "banks: [$inst getName] at [$inst getOrient], its pins turn away from the midline"
    } elseif {$y0 < $band_bottom - 0.005 || $y1 > $band_top + 0.005 || $x1 > $keepout_x} {
      fail "banks: [$inst getName] outside the band west of the keep-out"
    } else {
      pass "banks: [$inst getName] at [$inst getOrient]"
    }
  }

  # no cell, no wire, every layer obstructed; in release 2.0 the hard blockage reaches on to the
  # next global-route cell boundary, and the keep-out's centre is held to the specification's place
  if {$compact} {
    set inner $cells_out
    set wire_area $keepout
  } else {
    set inner [list [expr {$keepout_x + 0.5}] [expr {$keepout_y + 0.5}] [expr {$keepout_right - 0.5}] [expr {$keepout_top - 0.5}]]
    set wire_area $inner
  }
  lassign $inner ix0 iy0 ix1 iy1
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    lassign [box_of [$blockage getBBox]] bx0 by0 bx1 by1
    if {$bx0 <= $ix0 + 0.005 && $bx1 >= $ix1 - 0.005 && $by0 <= $iy0 + 0.005 && $by1 >= $iy1 - 0.005
        && [$blockage getMaxDensity] == 0.0} {
      set placement_blocked 1
    }
  }
  set obstructed {}
  foreach obstruction [$block getObstructions] {
    set box [box_of $obstruction]
    if {[lindex $box 0] <= $keepout_x + 0.5 && [lindex $box 2] >= $keepout_right - 0.5
        && [lindex $box 1] <= $keepout_y + 0.5 && [lindex $box 3] >= $keepout_top - 0.5} {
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
        if {[overlaps [box_of $wire] $wire_area]} {
          lappend intruders "[$net getName] wire"
        }
      }
    }
  }
  set offset_x [expr {$keepout_x + $keepout_size / 2 - ($die_left + $width * $keepout_from_west)}]
  set offset_y [expr {$keepout_y + $keepout_size / 2 - $centre_y}]
  set where "[format %.1f $keepout_x] [format %.1f $keepout_y]"
  if {!$placement_blocked} {
    fail "keep-out: no hard placement blockage over [join [lmap value $inner {format %.1f $value}]]"
  } elseif {[llength $missing]} {
    fail "keep-out: no obstruction on [join $missing] over the 150 um square at $where"
  } elseif {[llength $intruders]} {
    fail "keep-out: [llength $intruders] objects inside, such as [lrange $intruders 0 3]"
  } elseif {$compact && (abs($offset_x) > $gcell / 2 || abs($offset_y) > 0.425)} {
    fail "keep-out: centre [format %.2f $offset_x] um from 35% of the width and [format %.2f $offset_y] um from the midline"
  } elseif {$compact} {
    pass "keep-out: 150 um square at $where, cells out to [join [lmap value [lrange $cells_out 2 3] {format %.1f $value}]], empty and obstructed on every layer, centre [format %.2f $offset_x] um from 35% of the width and [format %.2f $offset_y] um from the midline"
  } else {
    pass "keep-out: 150 um square at $where, empty and obstructed on every layer"
  }

  check_pin_sides [list left $pins_west top $pins_north bottom $pins_south]
  if {[info exists pin_table]} {
    check_pin_order $pin_table
  }
  check_layers $signal_layers TopMetal1 TopMetal2
  check_scan $scan_chains 0
}

if {$failures} {
  puts "$level: $failures failed"
  exit 1
}
puts "$level: all passed"
