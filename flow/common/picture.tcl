set level $::env(LEVEL)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "units"}]
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 4000}]
set title [expr {[info exists ::env(TITLE)] ? $::env(TITLE) : "$level $::env(DEF)"}]
source flow/$level/setup.tcl

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}
foreach block $blocks {
  read_lef $root/$block/views/$block.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# units by instance name, first match wins; the viewer's eight highlight groups have fixed
# colours, so the two dark ones (5, 6) go to blocks or to units placed away from the units
# in their bright twins (0, 3)
set group_colors {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
if {$level eq "rgn_path"} {
  set units {
    3 "tracker (u_context/u_tracker)" {u_context/u_tracker/*}
    1 "visit pipeline (u_visit)" {u_visit/*}
    0 "accumulator (u_accumulator)" {u_accumulator/*}
    7 "context (u_context)" {u_context/*}
    4 "chip wrappers (u_chip)" {u_chip/*}
    6 "BIST (u_bist)" {u_bist/*}
    2 "sequencer (u_sequencer)" {u_sequencer/*}
    5 "SRAM macros (*/u_macro)" {u_ctx_*/u_macro u_chip_even/u_macro u_chip_odd/u_macro}
  }
  set others "other cells: stream queues, clock tree, buffers and ties"
} else {
  set units {
    5 "partitions (u_path0 to u_path3)" {u_path?}
    0 "stream split (u_*_splitter)" {u_chip_splitter/* u_sym_splitter/* u_est_splitter/*}
    1 "combiner (u_combiner)" {u_combiner/*}
    4 "shaping, canceller (u_shaping, u_canceller)" {u_shaping/* u_canceller/*}
    6 "antenna buffer (u_antenna, u_ant_bank0 to 3)" {u_antenna/* u_ant_bank?/*}
    3 "registers (u_registers)" {u_registers/*}
    2 "crossings (u_crossing)" {u_crossing/*}
    7 "BIST (u_bist, u_march)" {u_bist/* u_march/*}
  }
  set others "other cells: timebase, clocks, clock tree, buffers and ties"
}

# legend column right of the die, wider for the list of clock gates; at 1.0 die widths the
# viewer rounds the top's picture down to 3,999 pixels, at 0.9 both levels get their full width
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set column [expr {($view eq "gates" ? 0.9 : 0.5) * $die_width}]
set scale [expr {($die_width + $column) / $width}]
set legend_x [expr {$die_width + $width / 120.0 * $scale}]
set legend_y [expr {$die_height - $width / 60.0 * $scale}]

# text sizes are in pixels, so they grow with the picture
proc legend {text {swatch ""} {size 20} {color white}} {
  global legend_x legend_y scale width
  set pixels [expr {round($size * $width / 3200.0)}]
  set indent 0
  if {$swatch ne ""} {
    add_label -position [list $legend_x $legend_y] -anchor "left center" -color $swatch -size [expr {$pixels + 4}] \
      "\u2588\u2588"
    set indent [expr {3.5 * $pixels}]
  }
  add_label -position [list [expr {$legend_x + $indent * $scale}] $legend_y] -anchor "left center" \
    -color $color -size $pixels $text
  set legend_y [expr {$legend_y - 2.2 * $pixels * $scale}]
}

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false

# routing in grey, a shade per layer, so that colour means a unit only
set shade 0x38
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls "Layers/[$layer getName]" color [format "#%02x%02x%02x" $shade $shade $shade]
    set shade [expr {min($shade + 0x0c, 0xa0)}]
  }
}

legend $title "" 26

if {$view eq "units"} {
  # name matches seed the units, and so do other hierarchical names, as the rest; cells
  # named by synthesis (_1234_) then take the unit that most of their neighbours on nets
  # of up to ten pins carry, and layout's own buffers pass a unit on without its colour
  set max_pins 10
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    set type [[$inst getMaster] getType]
    set group ""
    foreach {id label patterns} $units {
      foreach pattern $patterns {
        if {[string match $pattern $plain]} {
          set group $id
          break
        }
      }
      if {$group ne ""} {
        break
      }
    }
    if {$group ne ""} {
      set unit($name) $group
      set named($name) $group
    } elseif {$type ne "CORE"} {
      continue
    } elseif {[regexp {^_[0-9]+_$} $name]} {
      set synthesized($name) 1
    } elseif {[string first / $plain] >= 0} {
      set unit($name) rest
    }
    if {$type eq "CORE"} {
      set neighbours($name) {}
    }
  }

  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > $max_pins} {
      continue
    }
    set members {}
    foreach iterm $iterms {
      set name [[$iterm getInst] getName]
      if {[info exists neighbours($name)]} {
        lappend members $name
      }
    }
    foreach member $members {
      foreach other $members {
        if {$other ne $member} {
          lappend neighbours($member) $other
        }
      }
    }
  }

  # ties go to the unit listed first
  set order [concat [lmap {id label patterns} $units {set id}] rest]
  set open [lmap name [lsort [array names neighbours]] {expr {[info exists unit($name)] ? [continue] : $name}}]
  set rounds 0
  while {[llength $open] > 0} {
    set found {}
    foreach name $open {
      array unset tally
      foreach other $neighbours($name) {
        if {[info exists unit($other)]} {
          incr tally($unit($other))
        }
      }
      set best ""
      foreach candidate $order {
        if {[info exists tally($candidate)] && ($best eq "" || $tally($candidate) > $tally($best))} {
          set best $candidate
        }
      }
      if {$best ne ""} {
        lappend found $name $best
      }
    }
    if {[llength $found] == 0} {
      break
    }
    foreach {name best} $found {
      set unit($name) $best
    }
    set open [lmap name $open {expr {[info exists unit($name)] ? [continue] : $name}}]
    incr rounds
  }
  puts "units: $rounds rounds of assignment, [llength $open] cells left without a unit"

  foreach {id label patterns} $units {
    set by_name($id) 0
    set by_connection($id) 0
  }
  foreach name [array names named] {
    gui::highlight_inst $name $named($name)
    incr by_name($named($name))
  }
  foreach name [array names synthesized] {
    if {[info exists unit($name)] && $unit($name) ne "rest"} {
      gui::highlight_inst $name $unit($name)
      incr by_connection($unit($name))
    }
  }

  # a unit that finds no instance fails, so that a renamed unit is never drawn as absent
  foreach {id label patterns} $units {
    if {$by_name($id) == 0} {
      error "no instance of $label in $::env(DEF)"
    }
    puts [format "unit %-52s %6d by name %6d by connection" $label $by_name($id) $by_connection($id)]
    legend "$label, [expr {$by_name($id) + $by_connection($id)}] instances" [lindex $group_colors $id]
  }
  legend $others "#a0a0a0"
  legend "Logic named by synthesis is coloured with the unit" "" 18 "#c0c0c0"
  legend "that most of its neighbours belong to." "" 18 "#c0c0c0"
  legend "Buffers and hold cells added in layout stay grey." "" 18 "#c0c0c0"
} elseif {$view eq "density"} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 20
  gui::set_heatmap Placement GridY 20
  gui::set_heatmap Placement ShowLegend 1
  legend "Share of each 20 um tile that cells cover, macros" "" 20
  legend "included, on the scale at the top right. Empty tiles" "" 20
  legend "stay black, sparse ones are blue and full ones dark red." "" 20
} elseif {$view eq "gates"} {
  # a gate's registers are the clock pins that its output reaches through buffers and inverters;
  # the viewer highlights in eight colours only, so every register is covered by a label of block
  # glyphs in its gate's colour, and the gate is marked by a numbered diamond
  gui::set_display_controls "Layers/*" visible false
  set gate_cell sg13g2_slgcp_1
  set gates {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $gate_cell && ![string match spare_* $name]} {
      lappend gates [list $name $inst]
    }
  }
  if {![llength $gates]} {
    error "no clock gate ($gate_cell) in $::env(DEF)"
  }
  set gates [lsort -index 0 $gates]

  # hues a golden angle apart, brightness and saturation alternating, so that gates listed
  # together differ
  proc gate_color {index} {
    set hue [expr {fmod($index * 137.508, 360.0) / 60.0}]
    set value [expr {$index % 2 ? 0.75 : 1.0}]
    set saturation [expr {$index % 3 == 2 ? 0.55 : 0.95}]
    set sector [expr {int($hue)}]
    set fraction [expr {$hue - $sector}]
    set p [expr {$value * (1 - $saturation)}]
    set q [expr {$value * (1 - $saturation * $fraction)}]
    set t [expr {$value * (1 - $saturation * (1 - $fraction))}]
    set rgb [lindex [list [list $value $t $p] [list $q $value $p] [list $p $value $t] \
      [list $p $q $value] [list $t $p $value] [list $value $p $q]] $sector]
    return [format "#%02x%02x%02x" {*}[lmap channel $rgb {expr {round(255 * $channel)}}]]
  }

  proc centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  set total 0
  set index 0
  set entries {}
  foreach gate $gates {
    lassign $gate name inst
    incr index
    set color [gate_color $index]
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      error "clock gate $name drives no net"
    }
    set nets [list $output]
    set registers {}
    set repeaters 0
    set other_loads {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          continue
        }
        set load [$term getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
          incr repeaters
          foreach pin [$load getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend nets [$pin getNet]
            }
          }
        } elseif {$master ne $gate_cell && [[$term getMTerm] getName] in {CLK GATE GATE_N}} {
          lappend registers $load
        } else {
          lappend other_loads "[$load getName]/[[$term getMTerm] getName]"
        }
      }
    }
    if {![llength $registers]} {
      error "clock gate $name clocks no register"
    }

    # a block glyph is about 1.08 times its size wide and 1.65 times high, so a row of them
    # covers the register
    set box [[lindex $registers 0] getBBox]
    set dot [expr {max(2, round([ord::dbu_to_microns [$box getDY]] / $scale / 1.65))}]
    set blocks [string repeat "\u2588" [expr {max(1, round([ord::dbu_to_microns [$box getDX]] / $scale / $dot / 1.08))}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach register $registers {
      lassign [centre $register] x y
      add_label -position [list $x $y] -anchor center -color $color -size $dot $blocks
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $registers]
    lassign [centre $inst] x y
    set offset [expr {hypot($x - $sum_x / $count, $y - $sum_y / $count)}]
    set mark [expr {round(22 * $width / 3200.0)}]
    add_label -position [list $x $y] -anchor center -color white -size [expr {round(1.4 * $mark)}] "\u25c6"
    add_label -position [list $x $y] -anchor center -color $color -size $mark "\u25c6"
    add_label -position [list [expr {$x + 0.8 * $mark * $scale}] $y] -anchor "left center" -color white \
      -size $mark $index
    puts [format "gate %2d %-62s %5d registers %4d buffers and inverters, %7.1f um from their centroid%s" \
      $index [string map {/u_cell {}} $name] $count $repeaters $offset \
      [expr {[llength $other_loads] ? ", other loads: [join $other_loads]" : ""}]]
    lappend entries [list "$index [string map {/u_cell {}} $name], $count" $color]
    incr total $count
  }

  puts "gates: [llength $gates] clock gates clock $total registers"
  legend "[llength $gates] clock gates ($gate_cell, spares left out), each in its own colour," "" 18 "#c0c0c0"
  legend "and the $total registers that they clock, found through the buffers and" "" 18 "#c0c0c0"
  legend "inverters of each gated clock. Gates are numbered diamonds, other cells grey." "" 18 "#c0c0c0"
  legend "Gate, registers:" "" 18 "#c0c0c0"

  # the list goes on in a second column where the first is full
  set top_of_list $legend_y
  set bottom [expr {$width / 60.0 * $scale}]
  foreach entry $entries {
    if {$legend_y < $bottom} {
      set legend_x [expr {$legend_x + $column / 2}]
      set legend_y $top_of_list
    }
    legend {*}$entry 12
  }
} elseif {$view eq "floorplan"} {
  # the release's own floorplan settings over the level's, as the flow reads them
  if {[info exists ::env(RELEASE)] && $::env(RELEASE) ne ""} {
    source flow/$level/release_[string map {. _} $::env(RELEASE)].tcl
  }
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  set text_size [expr {round(18 * $width / 3200.0)}]

  # the floorplan's blocks and the spaces between them, each space named by the two blocks
  # that bound it
  if {$level eq "rgn_path"} {
    set macros {u_chip_even u_chip_odd u_ctx_phase u_ctx_est_prev u_ctx_est_curr}
    set spaces {
      "upper band" u_ctx_phase u_chip_even
      "lower band" u_ctx_est_prev u_ctx_est_curr
    }
  } else {
    set macros {u_path0 u_path1 u_path2 u_path3 u_ant_bank0 u_ant_bank1 u_ant_bank2 u_ant_bank3}
    set spaces {
      "spine, north arm" u_path0 u_path1
      "spine, south arm" u_path2 u_path3
      "band" u_path1 u_path3
      "antenna strip" u_ant_bank0 u_ant_bank2
    }
  }
  set plain_channel 40.0

  proc box_of {box} {
    lmap side {xMin yMin xMax yMax} {ord::dbu_to_microns [$box $side]}
  }

  # macros and their halos
  # the flow's halo is the rows cut around each macro, so a row inside it fails
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    regsub {/.*} [string map {\\ {}} [$inst getName]] {} name
    if {$name ni $macros} {
      error "macro [$inst getName] is not in the floorplan's list"
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      error "macro $name is not placed in $::env(DEF)"
    }
    set macro($name) $inst
  }
  foreach name $macros {
    if {![info exists macro($name)]} {
      error "no macro $name in $::env(DEF)"
    }
  }
  set halo_region [odb::dbRegion_create $block macro_halos]
  set rows [lmap row [$block getRows] {box_of [$row getBBox]}]
  set sram_count 0
  foreach name $macros {
    set inst $macro($name)
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set halo [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    foreach row $rows {
      lassign $row r0 s0 r1 s1
      if {$r0 < [lindex $halo 2] && $r1 > [lindex $halo 0] && $s0 < [lindex $halo 3] && $s1 > [lindex $halo 1]} {
        error "a row at [join $row { }] um enters the $macro_halo um halo of $name"
      }
    }
    odb::dbBox_create $halo_region {*}[lmap value $halo {expr {round($value * 1000)}}]

    # the edges that hold a tenth or more of the macro's signal pins
    set edges {}
    foreach side {west south east north} edge [list $x0 $y0 $x1 $y1] {
      set count($side) 0
    }
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [box_of [$iterm getBBox]] p0 q0 p1 q1
      incr pins
      foreach side {west south east north} near [list [expr {$p0 - $x0}] [expr {$q0 - $y0}] [expr {$x1 - $p1}] [expr {$y1 - $q1}]] {
        if {$near < 1.0} {
          incr count($side)
        }
      }
    }
    set edges [lmap side {west south east north} {expr {$count($side) >= 0.1 * $pins ? $side : [continue]}}]
    set is_partition [expr {[[$inst getMaster] getName] in $blocks}]
    gui::highlight_inst [$inst getName] [expr {$is_partition ? 7 : 2}]
    if {!$is_partition} {
      incr sram_count
    }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    add_label -position [list $x [expr {$y + 0.7 * $text_size * $scale}]] -anchor center -color white -size $text_size $name
    add_label -position [list $x [expr {$y - 0.7 * $text_size * $scale}]] -anchor center -color white -size $text_size \
      "[$inst getOrient], pins [join $edges { and }]"
    puts [format "macro %-14s %-32s %s, %d signal pins" $name [[$inst getMaster] getName] [$inst getOrient] $pins]
  }

  # process-monitor keep-out: the box that every routing layer obstructs, with a placement
  # blockage over it
  if {[info exists keepout_size]} {
    set routing [lmap layer [[ord::get_db_tech] getLayers] {expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
    foreach obstruction [$block getObstructions] {
      lappend obstructed([box_of [$obstruction getBBox]]) [[[$obstruction getBBox] getTechLayer] getName]
    }
    set keepouts [lmap box [array names obstructed] {expr {[llength [lsort -unique $obstructed($box)]] == [llength $routing] ? $box : [continue]}}]
    if {[llength $keepouts] != 1} {
      error "[llength $keepouts] boxes obstruct all [llength $routing] routing layers in $::env(DEF), one expected"
    }
    lassign [lindex $keepouts 0] x0 y0 x1 y1
    if {abs($x1 - $x0 - $keepout_size) > 0.01 || abs($y1 - $y0 - $keepout_size) > 0.01} {
      error "the keep-out measures [expr {$x1 - $x0}] x [expr {$y1 - $y0}] um, not $keepout_size um square"
    }
    set snap [expr {[info exists gcell] ? $gcell : 3.78}]
    set off_x [expr {($x0 + $x1) / 2 - $keepout_from_west * $die_width}]
    set off_y [expr {($y0 + $y1) / 2 - $die_height / 2}]
    if {abs($off_x) > $snap / 2 || abs($off_y) > $snap / 2} {
      error "the keep-out's centre lies [format %.2f $off_x] um east and [format %.2f $off_y] um north of its place"
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      lassign [box_of [$blockage getBBox]] b0 c0 b1 c1
      if {[$blockage getMaxDensity] == 0 && $b0 <= $x0 && $c0 <= $y0 && $b1 >= $x1 && $c1 >= $y1} {
        set covered 1
        set cells_out [list $b0 $c0 $b1 $c1]
      }
    }
    if {!$covered} {
      error "no placement blockage covers the keep-out at $x0 $y0 $x1 $y1 um"
    }
    add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -anchor center -color white \
      -size [expr {round(16 * $width / 3200.0)}] "keep-out"
    puts [format "keep-out: %.2f %.2f %.2f %.2f um on %d layers, cells out to %s um, centre %.2f um east and %.2f um north of its place" \
      $x0 $y0 $x1 $y1 [llength $routing] [join $cells_out { }] $off_x $off_y]
  }

  # other placement blockages, marked by their density
  set partial 0
  set hard 0
  foreach blockage [$block getBlockages] {
    lassign [box_of [$blockage getBBox]] x0 y0 x1 y1
    if {[info exists cells_out] && [list $x0 $y0 $x1 $y1] eq $cells_out} {
      continue
    }
    set density [$blockage getMaxDensity]
    set text [expr {$density > 0 ? "[format %.0f $density]%" : "0"}]
    set y [expr {$density > 0 ? ($y0 + $y1) / 2 : $y0 + 0.25 * ($y1 - $y0)}]
    add_label -position [list [expr {($x0 + $x1) / 2}] $y] -anchor center -color "#ffa040" \
      -size [expr {round(14 * $width / 3200.0)}] $text
    incr [expr {$density > 0 ? "partial" : "hard"}]
    puts [format "blockage %.2f %.2f %.2f %.2f um, %s" $x0 $y0 $x1 $y1 [expr {$density > 0 ? "cells to $density%" : "no cells"}]]
  }

  # spaces between blocks, each measured across at the middle of the blocks' common span
  foreach {label first second} $spaces {
    lassign [box_of [$macro($first) getBBox]] a0 b0 a1 b1
    lassign [box_of [$macro($second) getBBox]] c0 d0 c1 d1
    if {min($a1, $c1) > max($a0, $c0)} {
      set x [expr {(max($a0, $c0) + min($a1, $c1)) / 2}]
      set ends [list $x [expr {min($b1, $d1)}] $x [expr {max($b0, $d0)}]]
    } else {
      set y [expr {(max($b0, $d0) + min($b1, $d1)) / 2}]
      set ends [list [expr {min($a1, $c1)}] $y [expr {max($a0, $c0)}] $y]
    }
    lassign $ends x0 y0 x1 y1
    set across [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$x1 < $x0 || $y1 < $y0 || $across <= 0} {
      error "$first and $second leave no space for the $label"
    }
    gui::add_ruler $x0 $y0 $x1 $y1 ""
    set text [format "%s %.1f um" $label $across]
    if {$x0 == $x1} {
      add_label -position [list [expr {$x0 + 0.5 * $text_size * $scale}] [expr {($y0 + $y1) / 2}]] -anchor "left center" \
        -color "#80ffff" -size $text_size $text
    } else {
      add_label -position [list [expr {($x0 + $x1) / 2}] [expr {$y0 + 0.8 * $text_size * $scale}]] -anchor center \
        -color "#80ffff" -size $text_size $text
    }
    puts [format "space %-18s %8.2f um between %s and %s" $label $across $first $second]
  }

  # plain channels: neighbouring partitions no further apart than a channel's width
  set partitions [lmap name $macros {expr {[[$macro($name) getMaster] getName] in $blocks ? $name : [continue]}}]
  set channels 0
  set closest ""
  foreach first $partitions {
    foreach second $partitions {
      if {[string compare $first $second] >= 0} {
        continue
      }
      lassign [box_of [$macro($first) getBBox]] a0 b0 a1 b1
      lassign [box_of [$macro($second) getBBox]] c0 d0 c1 d1
      set gap ""
      if {min($a1, $c1) > max($a0, $c0)} {
        set gap [expr {max($b0, $d0) - min($b1, $d1)}]
        set ends [list [expr {(max($a0, $c0) + min($a1, $c1)) / 2}] [expr {min($b1, $d1)}]]
        lappend ends [lindex $ends 0] [expr {max($b0, $d0)}]
      } elseif {min($b1, $d1) > max($b0, $d0)} {
        set gap [expr {max($a0, $c0) - min($a1, $c1)}]
        set ends [list [expr {min($a1, $c1)}] [expr {(max($b0, $d0) + min($b1, $d1)) / 2}]]
        lappend ends [expr {max($a0, $c0)}] [lindex $ends 1]
      }
      if {$gap eq ""} {
        continue
      }
      if {$closest eq "" || $gap < $closest} {
        set closest $gap
      }
      if {$gap <= $plain_channel} {
        gui::add_ruler {*}$ends ""
        add_label -position [list [expr {([lindex $ends 0] + [lindex $ends 2]) / 2}] [expr {([lindex $ends 1] + [lindex $ends 3]) / 2}]] \
          -anchor center -color "#80ffff" -size $text_size [format "channel %.1f um" $gap]
        incr channels
        puts [format "channel %8.2f um between %s and %s" $gap $first $second]
      }
    }
  }

  # ports, marked inside their edge in the colour of their interface, a lane for each interface
  # so that interfaces that share a stretch of the edge both show
  if {$level eq "rgn_path"} {
    set port_groups {
      "#ff6060" "sums (sum_*)" {sum_*}
      "#ffd040" "user chips (chip_*)" {chip_*}
      "#60ff60" "symbols and decisions (sym_*)" {sym_*}
      "#40e0ff" "channel estimates (est_*)" {est_*}
      "#c080ff" "timebase (time_*)" {time_*}
      "#ff80c0" "control (cfg_*, bist_*, run_ready)" {cfg_* bist_* run_ready}
      "#ffffff" "clock, reset, scan and test" {core_* scan_* test_*}
    }
  } else {
    set port_groups {
      "#ff6060" "antenna samples in and out (ant_*)" {ant_*}
      "#ffd040" "user chips (chip_*)" {chip_*}
      "#60ff60" "symbols and decisions (sym_*)" {sym_*}
      "#40e0ff" "channel estimates (est_*)" {est_*}
      "#ff80c0" "AHB-Lite (ahb_*)" {ahb_*}
      "#ffffff" "clocks, resets, scan and test" {*_clk *_rst_n scan_* test_*}
    }
  }
  set marker [expr {round(10 * $width / 3200.0)}]
  set lane 0
  foreach {color label patterns} $port_groups {
    set inset($label) [expr {(0.6 + 1.2 * $lane) * $marker * $scale}]
    incr lane
    set ports($label) 0
    set sides($label) {}
    set port_color($label) $color
  }
  set unplaced {}
  set ungrouped {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set boxes [lmap bpin [$bterm getBPins] {expr {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED COVER} ? [box_of [$bpin getBBox]] : [continue]}}]
    if {![llength $boxes]} {
      lappend unplaced $name
      continue
    }
    set group ""
    foreach {color label patterns} $port_groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set group $label
          break
        }
      }
      if {$group ne ""} {
        break
      }
    }
    if {$group eq ""} {
      lappend ungrouped $name
      continue
    }
    lassign [lindex $boxes 0] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set side [lindex {west east south north} [lindex [lsort -real -indices [list $x [expr {$die_width - $x}] $y [expr {$die_height - $y}]]] 0]]
    switch $side {
      west {set x $inset($group)}
      east {set x [expr {$die_width - $inset($group)}]}
      south {set y $inset($group)}
      north {set y [expr {$die_height - $inset($group)}]}
    }
    if {$side ni $sides($group)} {
      lappend sides($group) $side
    }
    add_label -position [list $x $y] -anchor center -color $port_color($group) \
      -size $marker "\u25a0"
    incr ports($group)
  }
  if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no placed pin: [lrange $unplaced 0 9]"
  }
  if {[llength $ungrouped]} {
    error "[llength $ungrouped] ports belong to no interface of the picture: [lrange $ungrouped 0 9]"
  }

  # legend
  set macro_label [expr {$level eq "rgn_path" ? "SRAM macros" : "antenna banks"}]
  if {$sram_count} {
    legend "$sram_count $macro_label, halo $macro_halo um without rows (grey outline)" [lindex $group_colors 2]
  }
  if {[llength $partitions]} {
    legend "[llength $partitions] partitions, halo $macro_halo um without rows (grey outline)" [lindex $group_colors 7]
  }
  if {[info exists cells_out]} {
    legend "process-monitor keep-out, $keepout_size um square, all routing layers" "#505050"
  }
  legend "placement blockages: $partial at their density, $hard empty (0)" "#ffa040"
  foreach {color label patterns} $port_groups {
    if {$ports($label) == 0} {
      error "no port of $label in $::env(DEF)"
    }
    legend "$label, $ports($label) pins, [join $sides($label) { and }] [expr {[llength $sides($label)] > 1 ? "edges" : "edge"}]" $color
    puts [format "ports %-44s %4d on the %s edge" $label $ports($label) [join $sides($label) { and }]]
  }
  legend "Ports are marked inside their edge, a lane for each" "" 18 "#c0c0c0"
  legend "interface. Rulers measure the spaces between blocks" "" 18 "#c0c0c0"
  legend "at the middle of their common span." "" 18 "#c0c0c0"
  if {[llength $partitions]} {
    if {$channels} {
      legend "$channels plain channels between partitions" "" 18 "#c0c0c0"
    } else {
      legend "No plain channel: partitions stand at least" "" 18 "#c0c0c0"
      legend "[format %.1f $closest] um apart, across the band and the spine." "" 18 "#c0c0c0"
    }
  }
  puts "floorplan: [llength $macros] macros, $partial partial and $hard full placement blockages, $channels plain channels"
} elseif {$view eq "reset"} {
  # the core reset from its synchronizer at the crossing to each copy's core_rst_n; a cell or a
  # connection that is missing fails, so that the picture never shows a tree that is not there
  gui::set_display_controls "Misc/Instances/Names" visible false
  set shade 0x1c
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      gui::set_display_controls "Layers/[$layer getName]" color [format "#%02x%02x%02x" $shade $shade $shade]
      set shade [expr {min($shade + 0x04, 0x40)}]
    }
  }

  # role, instance and cell patterns, highlight group, tag in the inset; the cell pattern keeps out
  # the ties that the layout names after a register
  set reset_cells {
    first "u_clocks/u_core_reset/first_stage*" sg13g2_sdf* 4 "first stage"
    second "u_clocks/u_core_reset/second_stage*" sg13g2_sdf* 4 "second stage"
    bypass core_reset_bypass sg13g2_mux2_* 4 "bypass"
    head core_reset_top sg13g2_buf_* 7 "top"
    path0 core_reset_path0 sg13g2_buf_* 0 "path0"
    path1 core_reset_path1 sg13g2_buf_* 1 "path1"
    path2 core_reset_path2 sg13g2_buf_* 2 "path2"
    path3 core_reset_path3 sg13g2_buf_* 3 "path3"
  }
  foreach {role pattern cell_pattern group tag} $reset_cells {
    set matches($role) {}
  }
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach {role pattern cell_pattern group tag} $reset_cells {
      if {[string match $pattern $plain] && [string match $cell_pattern [[$inst getMaster] getName]]} {
        lappend matches($role) $inst
      }
    }
  }
  foreach {role pattern cell_pattern group tag} $reset_cells {
    if {[llength $matches($role)] == 0} {
      error "no cell $pattern ($cell_pattern) in $::env(DEF)"
    }
    if {[llength $matches($role)] > 1} {
      error "[llength $matches($role)] cells match $pattern in $::env(DEF), one expected"
    }
    set cell($role) [lindex $matches($role) 0]
  }

  proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "[string map {\\ {}} [$inst getName]]/$pin is not connected"
    }
    return [$iterm getNet]
  }
  proc box_centre {box} {
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # the chain: first stage, second stage, bypass mux, then the head and the four drivers
  if {[pin_net $cell(second) D] ne [pin_net $cell(first) Q]} {
    error "the second stage does not take the first stage's output"
  }
  if {[pin_net $cell(bypass) A0] ne [pin_net $cell(second) Q]} {
    error "core_reset_bypass does not take the second stage's output on A0"
  }
  set sync_net [pin_net $cell(bypass) X]
  foreach role {head path0 path1 path2 path3} {
    if {[pin_net $cell($role) A] ne $sync_net} {
      error "[$cell($role) getName] is not driven by core_reset_bypass"
    }
  }

  # each driver's net must reach its copy's core_rst_n by a routed wire
  foreach index {0 1 2 3} {
    set net [pin_net $cell(path$index) X]
    set partition [$block findInst u_path$index]
    if {$partition eq "NULL"} {
      error "no partition u_path$index in $::env(DEF)"
    }
    if {[pin_net $partition core_rst_n] ne $net} {
      error "[$net getName] does not reach u_path$index/core_rst_n"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "[$net getName] has no routed wire in $::env(DEF)"
    }
    set shapes [odb::dbWirePathItr]
    $shapes begin $wire
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    set length 0
    set vias 0
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          incr vias
        } else {
          incr length [$shape getLength]
        }
      }
    }
    lassign [box_centre [$cell(path$index) getBBox]] x y
    lassign [box_centre [[$partition findITerm core_rst_n] getBBox]] pin_x pin_y
    set driver_net($index) $net
    set routed($index) [list [ord::dbu_to_microns $length] $vias $pin_x $pin_y \
      [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
  }
  set head_net [pin_net $cell(head) X]

  # drawn over the dimmed layout: the cells, the mux's net, the head's net and the driver nets
  foreach {role pattern cell_pattern group tag} $reset_cells {
    gui::highlight_inst [$cell($role) getName] $group
  }
  gui::highlight_net [$sync_net getName] 4
  gui::highlight_net [$head_net getName] 7
  foreach index {0 1 2 3} {
    gui::highlight_net [$driver_net($index) getName] $index
  }

  # the group as an inset at about twenty times the scale, taken first with its own tags, which
  # are then deleted; the inset is put into the legend column after the picture is saved
  set cluster {}
  foreach {role pattern cell_pattern group tag} $reset_cells {
    set box [$cell($role) getBBox]
    lappend cluster [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  set cluster_x0 [tcl::mathfunc::min {*}[lmap box $cluster {lindex $box 0}]]
  set cluster_y0 [tcl::mathfunc::min {*}[lmap box $cluster {lindex $box 1}]]
  set cluster_x1 [tcl::mathfunc::max {*}[lmap box $cluster {lindex $box 2}]]
  set cluster_y1 [tcl::mathfunc::max {*}[lmap box $cluster {lindex $box 3}]]
  set inset_um [expr {$cluster_x1 - $cluster_x0 + 20.0}]
  set inset_x0 [expr {($cluster_x0 + $cluster_x1 - $inset_um) / 2}]
  set inset_y0 [expr {($cluster_y0 + $cluster_y1 - $inset_um / 2) / 2}]
  set inset_width [expr {round(0.9 * $column / $scale)}]
  set inset_scale [expr {$inset_um / $inset_width}]
  set inset_file [file rootname $::env(PICTURE)]_inset.ppm
  set tags {}
  foreach {role pattern cell_pattern group tag} $reset_cells {
    lassign [box_centre [$cell($role) getBBox]] x y
    lappend tags [add_label -position [list $x $y] -anchor center -color white -size 18 $tag]
  }
  lappend tags [add_label -position [list [expr {$inset_x0 + 12 * $inset_scale}] \
    [expr {$inset_y0 + $inset_um / 2 - 12 * $inset_scale}]] -anchor "top left" -color white -size 22 \
    [format "inset: %.0f x %.0f um at %.0f times the scale of the die" \
      $inset_um [expr {$inset_um / 2}] [expr {$scale / $inset_scale}]]]
  save_image -area [list $inset_x0 $inset_y0 [expr {$inset_x0 + $inset_um}] [expr {$inset_y0 + $inset_um / 2}]] \
    -width $inset_width $inset_file
  foreach tag $tags {
    gui::delete_label $tag
  }

  # partitions and their core_rst_n pins on the die
  set text_size [expr {round(18 * $width / 3200.0)}]
  foreach index {0 1 2 3} {
    lassign [box_centre [[$block findInst u_path$index] getBBox]] x y
    add_label -position [list $x $y] -anchor center -color "#808080" -size [expr {2 * $text_size}] u_path$index
    lassign $routed($index) length vias pin_x pin_y distance
    set color [lindex $group_colors $index]
    add_label -position [list $pin_x $pin_y] -anchor center -color $color -size [expr {round(1.6 * $text_size)}] "\u25ce"
    set above [expr {$pin_y > ($cluster_y0 + $cluster_y1) / 2}]
    add_label -position [list $pin_x [expr {$pin_y + ($above ? 1.5 : -1.5) * $text_size * $scale}]] \
      -anchor [expr {$above ? "bottom center" : "top center"}] -color $color -size $text_size "u_path$index/core_rst_n"
  }
  add_label -position [list [expr {$cluster_x1 + 1.5 * $text_size * $scale}] [expr {$cluster_y1 + 2.0 * $text_size * $scale}]] \
    -anchor "bottom left" -color white -size $text_size "synchronizer and drivers (inset)"

  # legend
  set master(first) [[$cell(first) getMaster] getName]
  set master(bypass) [[$cell(bypass) getMaster] getName]
  set master(head) [[$cell(head) getMaster] getName]
  legend "first and second stage of u_clocks/u_core_reset ($master(first))" [lindex $group_colors 4]
  legend "bypass mux core_reset_bypass ($master(bypass)) and its net" [lindex $group_colors 4]
  legend "core_reset_top ($master(head)), head of the top's own reset tree" [lindex $group_colors 7]
  foreach index {0 1 2 3} {
    lassign $routed($index) length vias pin_x pin_y distance
    legend [format "core_reset_path%d (%s) to u_path%d, %.0f um, %d vias" $index \
      [[$cell(path$index) getMaster] getName] $index $length $vias] [lindex $group_colors $index]
    puts [format "reset driver %-18s %-14s net %-20s %7.1f um routed, %2d vias, pin at %.2f %.2f um, %.1f um away" \
      [$cell(path$index) getName] [[$cell(path$index) getMaster] getName] [$driver_net($index) getName] \
      $length $vias $pin_x $pin_y $distance]
  }
  legend "Each partition's core_rst_n pin is ringed in its driver's colour," "" 18 "#c0c0c0"
  legend "and the driver nets are drawn as routed. Every other cell and" "" 18 "#c0c0c0"
  legend "wire is dimmed." "" 18 "#c0c0c0"
  foreach {role pattern cell_pattern group tag} $reset_cells {
    lassign [box_centre [$cell($role) getBBox]] x y
    puts [format "reset cell %-8s %-46s %-16s at %.2f %.2f um" $role [string map {\\ {}} [$cell($role) getName]] \
      [[$cell($role) getMaster] getName] $x $y]
  }
  puts [format "reset: %d cells within %.1f x %.1f um at %.1f %.1f um, driver nets %s um" \
    [expr {[llength $reset_cells] / 5}] [expr {$cluster_x1 - $cluster_x0}] [expr {$cluster_y1 - $cluster_y0}] \
    $cluster_x0 $cluster_y0 [join [lmap index {0 1 2 3} {format %.0f [lindex $routed($index) 0]}] {, }]]
} else {
  # a pattern that finds nothing fails, so that a renamed cell is never drawn as absent
  set pattern [expr {[info exists ::env(PATTERN)] ? $::env(PATTERN) : "spare_*"}]
  gui::set_display_controls "Layers/*" visible false
  set count 0
  set used 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    # in use when a cell outside the pattern reads its output
    set reader 0
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        foreach load [[$term getNet] getITerms] {
          if {![string match $pattern [string map {\\ {}} [[$load getInst] getName]]]} {
            set reader 1
          }
        }
      }
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$reader} {
      gui::highlight_inst [$inst getName] 1
      add_label -position [list $x $y] -color "#ffff00" -size 40 "X"
      incr used
    } else {
      gui::highlight_inst [$inst getName] 4
      add_label -position [list $x $y] -color "#ff4040" -size 18 "o"
    }
    puts [format "match %-40s %-20s %10.2f %10.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y \
      [expr {$reader ? "used" : "free"}]]
    incr count
  }
  if {$count == 0} {
    error "no instance matches $pattern in $::env(DEF)"
  }
  puts "match: $count instances match $pattern, $used of them in use"
  legend "[expr {$count - $used}] instances matching $pattern, free" "#ff4040"
  legend "$used of them in use (X)" "#ffff00"
}

save_image -area [list 0 0 [expr {$die_width + $column}] $die_height] -width $width $::env(PICTURE)

# the reset view's inset goes into the legend column, and its area on the die and the inset are
# framed; both pictures are binary PPM
if {$view eq "reset"} {
  proc read_ppm {path} {
    set file [open $path rb]
    set data [read $file]
    close $file
    if {![regexp {^P6\s+(\d+)\s+(\d+)\s+255\s} [string range $data 0 31] header columns lines]} {
      error "$path is not a binary PPM"
    }
    list $columns $lines [string range $data [string length $header] end]
  }
  lassign [read_ppm $::env(PICTURE)] columns lines pixels
  lassign [read_ppm $inset_file] inset_columns inset_lines inset_pixels
  file delete $inset_file
  set per_x [expr {$columns / ($die_width + $column)}]
  set per_y [expr {$lines / $die_height}]
  set left [expr {round(($die_width + 0.05 * $column) * $per_x)}]
  set top [expr {$lines - $inset_lines - round($width / 60.0)}]
  if {$left + $inset_columns > $columns || $top < 0} {
    error "the inset ($inset_columns x $inset_lines) does not fit into the picture's legend column"
  }
  set frames [list \
    [list [expr {round($inset_x0 * $per_x) - 2}] [expr {round(($die_height - $inset_y0 - $inset_um / 2) * $per_y) - 2}] \
      [expr {round(($inset_x0 + $inset_um) * $per_x) + 1}] [expr {round(($die_height - $inset_y0) * $per_y) + 1}]] \
    [list [expr {$left - 3}] [expr {$top - 3}] [expr {$left + $inset_columns + 2}] [expr {$top + $inset_lines + 2}]]]
  set white [binary format cu3 {255 255 255}]
  set file [open $::env(PICTURE) wb]
  puts -nonewline $file "P6\n$columns $lines\n255\n"
  for {set line 0} {$line < $lines} {incr line} {
    set row [string range $pixels [expr {3 * $columns * $line}] [expr {3 * $columns * ($line + 1) - 1}]]
    if {$line >= $top && $line < $top + $inset_lines} {
      set first [expr {3 * $inset_columns * ($line - $top)}]
      set row [string replace $row [expr {3 * $left}] [expr {3 * ($left + $inset_columns) - 1}] \
        [string range $inset_pixels $first [expr {$first + 3 * $inset_columns - 1}]]]
    }
    foreach frame $frames {
      lassign $frame x0 y0 x1 y1
      if {$line < $y0 || $line > $y1} {
        continue
      }
      if {$line - $y0 < 2 || $y1 - $line < 2} {
        set row [string replace $row [expr {3 * $x0}] [expr {3 * $x1 + 2}] [string repeat $white [expr {$x1 - $x0 + 1}]]]
      } else {
        foreach x [list $x0 [expr {$x1 - 1}]] {
          set row [string replace $row [expr {3 * $x}] [expr {3 * $x + 5}] $white$white]
        }
      }
    }
    puts -nonewline $file $row
  }
  close $file
  puts "reset: inset of $inset_columns x $inset_lines pixels at $left $top"
}
