set root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set scope $::env(SCOPE)
set mode $::env(MODE)
set corner $::env(CORNER)
set stage $::env(STAGE)
set out $::env(OUT)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
file mkdir $out
close [open $out/inputs.txt w]

proc input_file {kind level default} {
  set name [expr {[info exists ::env(FLAT_${kind}_$level)] ? $::env(FLAT_${kind}_$level) : $default}]
  if {![file exists $name]} {
    error "flat timing: $name is missing"
  }
  set handle [open $::out/inputs.txt a]
  puts $handle "[string tolower $kind] $level $name"
  close $handle
  return $name
}

# corners of the kit
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# cells as the platform gives them, macros from the kit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_$sram_corner.lib
}

# netlists: flat reads the partition as a module, the top alone takes its timing view
set top [dict get {flat rgn_top rgn_top rgn_top rgn_path rgn_path} $scope]
set levels [dict get {flat {rgn_top rgn_path} rgn_top rgn_top rgn_path rgn_path} $scope]
if {$scope eq "rgn_top"} {
  read_liberty [input_file VIEW rgn_path $root/rgn_path/views/rgn_path_$cell_corner.lib]
}
foreach level $levels {
  read_verilog [input_file NETLIST $level $root/$level/$stage/$level.v]
}
if {![link_design -no_black_boxes $top]} {
  error "flat timing: $top does not link, a cell is in no library"
}

# every copy of the partition must be its netlist
set copies [get_cells -quiet -filter "ref_name == rgn_path"]
if {$scope eq "flat"} {
  if {![llength $copies]} {
    error "flat timing: rgn_top holds no copy of rgn_path"
  }
  foreach copy $copies {
    if {![get_property $copy is_hierarchical] || ![llength [get_cells -quiet [get_full_name $copy]/*]]} {
      error "flat timing: [get_full_name $copy] is a black box"
    }
  }
}

# parasitics of each level, the partition's once for every copy
proc read_parasitics {file args} {
  if {[catch {with_output_to_variable messages { read_spef {*}$args $file }} message]} {
    error "flat timing: $file does not read: $message"
  }
  puts $messages
  if {[regexp -line {^.*(WARNING|ERROR).*$} $messages complaint]} {
    error "flat timing: $file does not fit the netlist: $complaint"
  }
}
if {$parasitics eq "spef"} {
  set top_spef [input_file SPEF $top $root/$top/$stage/${top}_$corner.spef]
  read_parasitics $top_spef
  set spef_scopes [list $top_spef {{}}]
  if {$scope eq "flat"} {
    set partition_spef [input_file SPEF rgn_path $root/rgn_path/$stage/rgn_path_$corner.spef]
    foreach copy $copies {
      read_parasitics $partition_spef -path [get_full_name $copy]
    }
    lappend spef_scopes $partition_spef [lmap copy $copies { get_full_name $copy }]
  }

  # a driver without loads has no wire to extract, and every other driver must be annotated
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set missing {}
  set dangling {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads 0
    if {[llength $net]} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$partial ne "" || $loads > 0} {
      lappend missing "$name [expr {$partial ne "" ? "partial" : "none"}] $loads"
    } else {
      lappend dangling $name
    }
  }
  set handle [open $out/annotation.txt w]
  puts $handle "drivers with loads and missing parasitics: [llength $missing]"
  puts $handle [join $missing "\n"]
  puts $handle "drivers without loads: [llength $dangling]"
  puts $handle [join $dangling "\n"]
  close $handle
  if {[llength $missing]} {
    error "flat timing: [llength $missing] drivers with loads lack parasitics, listed in $out/annotation.txt"
  }

  # The timer counts a net that crosses into a partition copy as annotated when either
  # level's SPEF holds its part, so each SPEF is also held to the nets of its own level.
  proc spef_nets {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set map_start [string first "\n*NAME_MAP" $text]
    set map_end [string first "\n*PORTS" $text]
    if {$map_end < 0} {
      set map_end [string first "\n*D_NET" $text]
    }
    set map {}
    if {$map_start >= 0} {
      foreach {line index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)\s*$} \
          [string range $text $map_start $map_end]] {
        dict set map *$index $name
      }
    }
    set nets {}
    foreach {line name} [regexp -all -inline -line {^\*D_NET\s+(\S+)} $text] {
      if {[dict exists $map $name]} {
        set name [dict get $map $name]
      }
      dict set nets [string map {\\ {}} $name] 1
    }
    return $nets
  }

  # nets of one level that drive a cell input or an output port, named inside the level
  proc loaded_nets {copy} {
    if {$copy eq ""} {
      set cells [get_cells -quiet *]
      set nets [get_nets -quiet -of_objects [get_ports -quiet -filter "direction == output"]]
      set prefix ""
    } else {
      set cells [get_cells -quiet $copy/*]
      set nets {}
      foreach port [get_pins -quiet -of_objects [get_cells $copy] -filter "direction == output"] {
        set net [get_nets -quiet [get_full_name $port]]
        if {![llength $net]} {
          error "flat timing: output [get_full_name $port] has no net of its name inside $copy"
        }
        lappend nets $net
      }
      set prefix $copy/
    }
    lappend nets {*}[get_nets -quiet -of_objects [get_pins -quiet -of_objects $cells -filter "direction == input"]]
    set names {}
    foreach net $nets {
      dict set names [string range [get_full_name $net] [string length $prefix] end] 1
    }
    return [dict keys $names]
  }

  set handle [open $out/annotation.txt a]
  set level_gaps {}
  foreach {file level_copies} $spef_scopes {
    set annotated [spef_nets $file]
    foreach copy $level_copies {
      set loaded [loaded_nets $copy]
      set absent {}
      foreach net [lsort $loaded] {
        if {![dict exists $annotated $net]} {
          lappend absent $net
        }
      }
      set level [expr {$copy eq "" ? $top : $copy}]
      puts $handle "nets of $level with loads: [llength $loaded], of them absent from $file: [llength $absent]"
      if {[llength $absent]} {
        puts $handle [join $absent "\n"]
        lappend level_gaps "[llength $absent] nets of $level with loads lack parasitics in $file (first [lindex $absent 0])"
      }
    }
  }
  close $handle
  if {[llength $level_gaps]} {
    error "flat timing: [join $level_gaps {, }], listed in $out/annotation.txt"
  }
}

# constraints of the mode
# port budgets count from the mean clock arrival of the built tree, which flat
# takes over the registers of both levels and the top alone over its own
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set constraints [input_file SDC $top sdc/${top}_$mode.sdc]
with_output_to_variable sdc_messages { read_sdc $constraints }
puts $sdc_messages
if {[regexp -line {^.*(WARNING|ERROR).*$} $sdc_messages complaint]} {
  error "flat timing: the $mode constraints do not read cleanly: $complaint"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
