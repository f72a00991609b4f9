source flow/common/setup.tcl
set stage $::env(STAGE)
set out $::env(OUT)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/$stage/$design.odb"}]
read_db $database
read_sdc $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
file mkdir $out

# parasitics: extracted where the stage has them, else estimated from the placement
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
  foreach name $corners {
    read_spef -corner $name $spef_dir/${design}_$name.spef
  }
} else {
  estimate_parasitics -placement
}
if {"typ" ni $corners || "slow" ni $corners} {
  error "clock network: the slow and typical corners must be loaded (CORNERS is $corners)"
}

# every clock toggles each cycle, gated branches too, and data toggles at one fixed rate,
# so that two layouts of one netlist differ only in their clock networks
set data_activity 0.1
set_power_activity -global -activity $data_activity

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc input_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  return $loads
}

proc driver_master {net} {
  set term [$net getFirstOutput]
  if {$term eq "NULL"} {
    return port
  }
  return [[[$term getInst] getMaster] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# arrival of the clock's rising edge, which is a falling one behind an odd number of inverters
proc rising_arrival {term inverted} {
  set value [get_property [get_pins [$term getName]] [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
  return [expr {[string is double -strict $value] ? $value : "nan"}]
}

proc mean {values} {
  set values [lsearch -all -inline -not $values nan]
  if {![llength $values]} {
    return nan
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# walk each clock from its source net through buffers, inverters and clock gates; every
# other load is a sink
set clock_name $::env(CLOCK)
set source_net [[$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock_name] sources] 0]]] getNet]
set frontier [list [list $source_net 0 0 NULL]]
set cells {}
set sinks {}
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net level inverted gate
    foreach term [input_loads $net] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux)\d*_} $master -> kind]} {
        set driven [output_net $inst]
        set inverts [expr {$kind eq "inv" ? !$inverted : $inverted}]
        set owner [expr {$kind in {slgcp lgcp} ? $inst : $gate}]
        dict set cells [$inst getName] [list [expr {$level + 1}] $kind $master [llength [input_loads $driven]] \
          [rising_arrival $term $inverted] $inverted [$net getName] $gate]
        lappend next [list $driven [expr {$level + 1}] $inverts $owner]
      } else {
        lappend sinks [list [$inst getName] $level $master [rising_arrival $term $inverted] $inverted $gate [$net getName]]
      }
    }
  }
  set frontier $next
}
if {![llength $sinks]} {
  error "clock network: $clock_name reaches no sink"
}

# power of every cell of the network, and of the groups, at the typical corner
set power_file $out/cell_power.json
report_power -corner typ -instances [get_cells [dict keys $cells]] -digits 6 -format json > $power_file
set handle [open $power_file]
set text [read $handle]
close $handle
foreach {match name internal switching leakage} [regexp -all -inline \
  {"name": "([^"]+)",\s*"internal": ([-0-9.e+]+),\s*"switching": ([-0-9.e+]+),\s*"leakage": ([-0-9.e+]+)} $text] {
  set power([string map {\\ {}} $name]) [list $internal $switching $leakage]
}
foreach name [dict keys $cells] {
  if {![info exists power([string map {\\ {}} $name])]} {
    error "clock network: no power for $name in $power_file"
  }
  set power($name) $power([string map {\\ {}} $name])
}
report_power -corner typ -digits 6 > $out/groups.rpt

# one row a cell, one a sink
set rows [open $out/cells.tsv w]
puts $rows "cell\tlevel\tkind\tmaster\tfanout\tarrival_ns\tinverted\tinput_net\tgate\tinternal_w\tswitching_w\tleakage_w"
dict for {name row} $cells {
  lassign $row level kind master fanout arrival inverted net gate
  puts $rows [join [list $name $level $kind $master $fanout $arrival $inverted $net \
    [expr {$gate eq "NULL" ? "-" : [$gate getName]}] {*}$power($name)] \t]
}
close $rows
set rows [open $out/sinks.tsv w]
puts $rows "sink\tlevel\tmaster\tarrival_ns\tinverted\tgate\tnet"
foreach sink $sinks {
  lassign $sink name level master arrival inverted gate net
  puts $rows [join [list $name $level $master $arrival $inverted [expr {$gate eq "NULL" ? "-" : [$gate getName]}] $net] \t]
}
close $rows

# levels
set report [open $out/levels.txt w]
puts $report [format "%-5s %6s %6s %6s %6s %7s %8s %8s %9s %9s" level cells buffers inverters gates fanout \
  arrival inv_pairs power_uw sinks]
set deepest [tcl::mathfunc::max {*}[lmap row [dict values $cells] {lindex $row 0}]]
for {set level 1} {$level <= $deepest} {incr level} {
  set count [dict create buf 0 inv 0 gate 0 mux 0]
  set fanouts {}
  set arrivals {}
  set pairs 0
  set level_power 0.0
  dict for {name row} $cells {
    if {[lindex $row 0] != $level} continue
    set kind [lindex $row 1]
    dict incr count [expr {$kind in {slgcp lgcp} ? "gate" : $kind}]
    lappend fanouts [lindex $row 3]
    lappend arrivals [lindex $row 4]
    if {$kind eq "inv"} {
      if {[string match sg13g2_inv_* [driver_master [$block findNet [lindex $row 6]]]]} {
        incr pairs
      }
    }
    set level_power [expr {$level_power + [tcl::mathop::+ {*}$power($name)]}]
  }
  set at_level [llength [lsearch -all -index 1 $sinks $level]]
  puts $report [format "%-5d %6d %6d %6d %6d %7.2f %8.3f %8d %9.1f %9d" $level [llength $fanouts] \
    [dict get $count buf] [dict get $count inv] [dict get $count gate] [mean $fanouts] [mean $arrivals] $pairs \
    [expr {$level_power * 1e6}] $at_level]
}

# the drivers of the sinks
puts $report "\nleaf drivers: master, sinks driven, count"
set leaves {}
foreach sink $sinks {
  dict lappend leaves [lindex $sink 6] [lindex $sink 0]
}
set histogram {}
dict for {net members} $leaves {
  dict incr histogram "[driver_master [$block findNet $net]] [llength $members]"
}
foreach key [lsort -dictionary [dict keys $histogram]] {
  puts $report "  $key [dict get $histogram $key]"
}

# each clock gate against its register group
puts $report "\nclock gates: sinks, distance to their centroid (um), span of the group (um), levels behind, arrival at CLK and at its sinks (ns)"
set gate_distances {}
dict for {name row} $cells {
  if {[lindex $row 1] ni {slgcp lgcp}} continue
  set xs {}
  set ys {}
  set behind_arrivals {}
  set behind_levels {}
  foreach sink [lsearch -all -inline -index 5 $sinks [$block findInst $name]] {
    lassign [centre [$block findInst [lindex $sink 0]]] x y
    lappend xs $x
    lappend ys $y
    lappend behind_arrivals [lindex $sink 3]
    lappend behind_levels [expr {[lindex $sink 1] - [lindex $row 0]}]
  }
  if {![llength $xs]} {
    puts $report "  $name drives no sink"
    continue
  }
  lassign [centre [$block findInst $name]] gx gy
  set cx [mean $xs]
  set cy [mean $ys]
  set distance [expr {abs($gx - $cx) + abs($gy - $cy)}]
  lappend gate_distances $distance
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}]
  puts $report [format "  %-48s %5d %7.1f %7.1f %3d-%-3d %7.3f %7.3f" $name [llength $xs] $distance $span \
    [tcl::mathfunc::min {*}$behind_levels] [tcl::mathfunc::max {*}$behind_levels] [lindex $row 4] [mean $behind_arrivals]]
}

# summary
set registers [lsearch -all -inline -index 2 $sinks sg13g2_*]
set register_arrivals [lsearch -all -inline -not [lmap sink $registers {lindex $sink 3}] nan]
set macro_arrivals [lmap sink [lsearch -all -inline -index 2 $sinks RM_IHPSG13_*] {lindex $sink 3}]
set totals [dict create buf {0 0 0} inv {0 0 0} gate {0 0 0} mux {0 0 0}]
dict for {name row} $cells {
  set kind [lindex $row 1]
  set key [expr {$kind in {slgcp lgcp} ? "gate" : $kind}]
  dict set totals $key [lmap sum [dict get $totals $key] part $power($name) {expr {$sum + $part}}]
}
set group_text [read [open $out/groups.rpt]]
regexp -line {^Sequential\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $group_text -> sequential_internal - - sequential_total
regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $group_text -> clock_group
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $group_text -> total_power

set figures [open $out/figures.txt w]
puts $figures "clock $clock_name"
puts $figures "sinks [llength $sinks]"
puts $figures "registers [llength $registers]"
puts $figures "macros [llength $macro_arrivals]"
foreach kind {buf inv gate mux} {
  set cells_of_kind [llength [lsearch -all -index 1 [dict values $cells] [expr {$kind eq "gate" ? "*gcp" : $kind}]]]
  puts $figures "${kind}_cells $cells_of_kind"
}
puts $figures "levels $deepest"
puts $figures "leaf_drivers [dict size $leaves]"
puts $figures "sinks_per_leaf [format %.2f [expr {[llength $sinks] / double([dict size $leaves])}]]"
puts $figures "register_arrival_min [format %.3f [tcl::mathfunc::min {*}$register_arrivals]]"
puts $figures "register_arrival_max [format %.3f [tcl::mathfunc::max {*}$register_arrivals]]"
puts $figures "register_arrival_mean [format %.3f [mean $register_arrivals]]"
puts $figures "macro_arrival_mean [format %.3f [mean $macro_arrivals]]"
if {[llength $gate_distances]} {
  puts $figures "gate_distance_mean_um [format %.1f [mean $gate_distances]]"
}
foreach kind {buf inv gate mux} {
  lassign [dict get $totals $kind] internal switching leakage
  puts $figures "${kind}_power_uw [format %.1f [expr {($internal + $switching + $leakage) * 1e6}]]"
  puts $figures "${kind}_switching_uw [format %.1f [expr {$switching * 1e6}]]"
}
set network 0.0
dict for {kind parts} $totals {
  set network [expr {$network + [tcl::mathop::+ {*}$parts]}]
}
puts $figures "network_power_uw [format %.1f [expr {$network * 1e6}]]"
puts $figures "clock_group_uw [format %.1f [expr {$clock_group * 1e6}]]"
puts $figures "sequential_uw [format %.1f [expr {$sequential_total * 1e6}]]"
puts $figures "total_uw [format %.1f [expr {$total_power * 1e6}]]"
puts $figures "data_activity $data_activity"
close $figures
close $report
puts [read [open $out/figures.txt]]
