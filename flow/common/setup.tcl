set level $::env(LEVEL)
set root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set build $root/$level
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# global routing may end over capacity unless a release asks otherwise
set congestion_allowance -allow_congestion
# a release may name the areas where single tracks may stay over, and how many edges in all
set congestion_areas {}
set congestion_edges 0
proc check_congestion {report} {
  if {$::congestion_allowance ne "" || ![file exists $report]} {
    return
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set edges [regexp -all -line {^violation type:} $text]
  set named 0
  foreach {all over x0 y0 x1 y1} [regexp -all -inline \
      {congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    foreach area $::congestion_areas {
      lassign $area left bottom right top
      if {$over == 1 && $x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} {
        incr named
        break
      }
    }
  }
  puts "global route: $edges gcell edges over capacity, $named of them one track over in a named area"
  if {$edges > $named || $edges > $::congestion_edges} {
    error "global route: $edges gcell edges over capacity, $named allowed ($report)"
  }
}

source flow/$level/setup.tcl

# a release on new base layers: its settings over the level's, and its own steps in a stage,
# from flow/LEVEL/release_X_Y.tcl and flow/release_X_Y/STAGE.tcl
set release [expr {[info exists ::env(RELEASE)] ? $::env(RELEASE) : ""}]
if {$release ne ""} {
  source flow/$level/release_[string map {. _} $release].tcl
}
proc release_stage {stage} {
  if {$::release eq ""} {
    return
  }
  set steps flow/release_[string map {. _} $::release]/$stage.tcl
  if {[file exists $steps]} {
    puts "release $::release: $steps"
    uplevel #0 [list source $steps]
  }
}

# corners of the kit
set corner_suffix [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_suffix [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

# cells as the platform gives them, macros from the kit
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}
foreach block $blocks {
  read_lef $root/$block/views/$block.lef
}

# one corner, or several for the stages after the tree, where hold is repaired at the fast one
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach name $corners {
  set by_corner [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
  read_liberty {*}$by_corner $platform/lib/sg13g2_stdcell_[dict get $corner_suffix $name].lib
  foreach sram $srams {
    read_liberty {*}$by_corner $kit/sg13g2_sram/lib/${sram}_[dict get $sram_suffix $name].lib
  }
  foreach block $blocks {
    read_liberty {*}$by_corner $root/$block/views/${block}_[dict get $corner_suffix $name].lib
  }
}
