# utilization of a level's own area on its routed layout, against the outline's target
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$root/$level/$stage/$level.def"}]
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)

if {![file exists $def]} {
  puts "FAIL $level: no layout at $def"
  exit 1
}
source flow/$level/setup.tcl
set release [expr {[info exists ::env(RELEASE)] ? $::env(RELEASE) : ""}]
set outline flow/outline.tcl
if {$release ne ""} {
  set tag [string map {. _} $release]
  source flow/$level/release_$tag.tcl
  if {[file exists flow/release_$tag/outline.tcl]} {
    set outline flow/release_$tag/outline.tcl
  }
}
source $outline
source scripts/keepout.tcl
set compact [expr {$release in {2.0 2.1 2.2 2.3 2.4}}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}
foreach partition $blocks {
  read_lef $root/$partition/views/$partition.lef
}
read_def $def
set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the part of a box that lies inside another, in um2
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

proc corners {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# the core as the floorplan made it, the die less its margins: read from a DEF, the core is the
# extent of the rows, which stops short of release 2.0's macros on the partition's north edge
lassign [corners [$block getDieArea]] die_left die_bottom die_right die_top
if {$level eq "rgn_top"} {
  set margin_x $die_edge_x
  set margin_y $die_edge_y
} else {
  set margin_x $core_margin
  set margin_y $core_margin
}
set core [list [expr {$die_left + $margin_x}] [expr {$die_bottom + $margin_y}] \
  [expr {$die_right - $margin_x}] [expr {$die_top - $margin_y}]]
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]

# instance areas by kind
set kinds [dict create cells 0.0 srams 0.0 fill 0.0 decap 0.0 tap 0.0]
set counts [dict create cells 0 srams 0 fill 0 decap 0 tap 0]
set footprints {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {$name in $blocks} {
    lappend footprints [corners [$inst getBBox]]
    continue
  }
  if {$name in $srams} {
    set kind srams
  } elseif {[$master isBlock]} {
    puts "FAIL $level: macro [$inst getName] of $name is neither an SRAM nor a partition"
    exit 1
  } elseif {[$master isFiller] || [string match sg13g2_fill_* $name]} {
    set kind fill
  } elseif {[string match sg13g2_decap_* $name]} {
    set kind decap
  } elseif {[$master getType] in {CORE_WELLTAP CORE_TIEHIGH_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind tap
  } else {
    set kind cells
  }
  dict set kinds $kind [expr {[dict get $kinds $kind] + $area}]
  dict incr counts $kind
}

# the top's own area leaves out the partitions and the process-monitor keep-out, where no cell may stand
set partition_area 0.0
foreach footprint $footprints {
  set partition_area [expr {$partition_area + [overlap $footprint $core]}]
}
set keepout_area 0.0
if {$level eq "rgn_top"} {
  set keepout [lindex [keepout_boxes [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}]] 1]
  set keepout_area [overlap $keepout $core]
  foreach footprint $footprints {
    set keepout_area [expr {$keepout_area - [overlap $keepout $footprint]}]
  }
}
set own_area [expr {$core_area - $partition_area - $keepout_area}]
if {$own_area <= 0} {
  puts "FAIL $level: no area of its own (core [format %.0f $core_area] um2)"
  exit 1
}

set used [expr {[dict get $kinds cells] + [dict get $kinds srams]}]
set share [expr {100.0 * $used / $own_area}]
puts [format "%s %s: core %.0f um2, partitions %.0f um2 (%d), keep-out %.0f um2, own area %.0f um2" \
  $level $stage $core_area $partition_area [llength $footprints] $keepout_area $own_area]
puts [format "%s %s: cells %.0f um2 (%d), SRAMs %.0f um2 (%d); left out: fill %.0f um2 (%d), decap %.0f um2 (%d), tap %.0f um2 (%d)" \
  $level $stage [dict get $kinds cells] [dict get $counts cells] [dict get $kinds srams] [dict get $counts srams] \
  [dict get $kinds fill] [dict get $counts fill] [dict get $kinds decap] [dict get $counts decap] \
  [dict get $kinds tap] [dict get $counts tap]]
if {$level eq "rgn_top"} {
  puts [format "%s %s: with the keep-out counted as own area %.2f%%" $level $stage \
    [expr {100.0 * $used / ($own_area + $keepout_area)}]]
}
if {[dict get $counts cells] == 0} {
  puts "FAIL $level: no standard cells"
  exit 1
}
set verdict [expr {abs($share - $target) <= $tolerance ? "ok  " : "FAIL"}]
set line [format "%s %s: utilization %.2f%% against %.1f%% +- %.1f" $level $stage $share $target $tolerance]

# a miss listed in signoff/pending under the level's key and the release stays open
set key utilization-$level[expr {$release ne "" ? "-$release" : ""}]
if {$verdict eq "FAIL" && [file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach row [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s} $row -> listed] && $listed eq $key} {
      set verdict OPEN
    }
  }
  close $handle
}
if {$verdict eq "OPEN"} {
  puts "OPEN $line (listed as $key)"
} else {
  puts "$verdict $line"
}
if {$verdict eq "FAIL"} {
  exit 1
}
