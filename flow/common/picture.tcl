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
