source flow/common/setup.tcl
set out $::env(OUT)
file mkdir $out

read_db $build/final/$design.odb
set ::clock_tree_built 1
read_sdc sdc/${design}_capture.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
read_spef $build/final/${design}_$corner.spef
set_dont_use $::env(DONT_USE_CELLS)

# registers of the fabric tree, reached from its clock mux through the tree's cells
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [get_property $pin instance]] 1
}
set fabric {}
set front [get_pins u_clocks/u_fabric_mux/u_cell/X]
while {[llength $front]} {
  set next {}
  foreach pin $front {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set cell [get_property $load instance]
      set name [get_full_name $cell]
      if {[dict exists $clock_pins $name]} {
        dict set fabric $name 1
      } elseif {![get_property $cell is_hierarchical]} {
        lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  set front $next
}
set fabric_cells [get_cells [dict keys $fabric]]
set core_cells {}
foreach name [dict keys $clock_pins] {
  if {![dict exists $fabric $name]} {
    lappend core_cells $name
  }
}
set core_cells [get_cells $core_cells]
puts "[dict size $fabric] fabric and [llength $core_cells] core registers"

# hold cells of the repair on each crossing's worst hold path, and the slack the path
# would keep without them
set chosen {}
foreach {from to} [list $fabric_cells $core_cells $core_cells $fabric_cells] {
  foreach end [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set cells {}
    set repair 0.0
    set input_arrival ""
    foreach point [get_property $end points] {
      set pin [$point pin]
      set cell [get_property $pin instance]
      if {![string match hold* [get_full_name $cell]]} {
        continue
      }
      set arrival [sta::time_sta_ui [$point arrival]]
      if {[get_property $pin direction] eq "input"} {
        set input_arrival $arrival
      } elseif {$input_arrival ne ""} {
        set repair [expr {$repair + $arrival - $input_arrival}]
        lappend cells [get_full_name $cell]
        set input_arrival ""
      }
    }
    if {![llength $cells]} {
      continue
    }
    set left [expr {$slack - $repair}]
    puts [format "crossing %-60s slack %7.3f repair %7.3f without %7.3f cells %s" \
      [get_full_name [get_property $end endpoint]] $slack $repair $left $cells]
    if {![llength $chosen] || $left < [lindex $chosen 2]} {
      set chosen [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
        $left $slack $cells]
    }
  }
}
if {![llength $chosen]} {
  error "capture unrepair: no hold cell of the repair lies on a crossing path"
}
lassign $chosen endpoint startpoint left slack cells
if {$left >= 0} {
  error "capture unrepair: every crossing keeps its hold without its repair (best $endpoint, [format %.3f $left] ns)"
}

# the crossing's repair taken out, and the touched nets routed again
remove_buffers {*}[get_cells $cells]
foreach name $cells {
  if {[llength [get_cells -quiet $name]]} {
    error "capture unrepair: $name was not removed"
  }
}
global_route -allow_congestion
detailed_route -droute_end_iter $route_iterations -or_seed 1 -verbose 1

write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells $fill_cells $out/$design.v
set handle [open $out/removed.txt w]
puts $handle "endpoint $endpoint"
puts $handle "startpoint $startpoint"
puts $handle "slack [format %.3f $slack]"
puts $handle "without [format %.3f $left]"
puts $handle "cells $cells"
close $handle
puts [exec cat $out/removed.txt]
