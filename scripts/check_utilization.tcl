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

proc area_of {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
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

# instance areas by kind
set core_box [$block getCoreArea]
set core [corners $core_box]
set core_area [area_of $core_box]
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
  lassign [corners [$block getDieArea]] die_left die_bottom die_right die_top
  set keepout_x [expr {$die_left + ($die_right - $die_left) * $keepout_from_west - $keepout_size / 2}]
  set keepout_y [expr {($die_bottom + $die_top - $keepout_size) / 2}]
  set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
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
puts [format "%s %s %s: utilization %.2f%% against %.1f%% +- %.1f" $verdict $level $stage $share $target $tolerance]
if {$verdict eq "FAIL"} {
  exit 1
}
