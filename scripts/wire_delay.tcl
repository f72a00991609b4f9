source flow/common/setup.tcl
set out $::env(OUT)
set lengths $::env(WIRE_LENGTHS)
set driver $::env(DRIVER)
set load $::env(LOAD)
file mkdir $out

# one straight wire a length, from the driver to one gate input, in rows of their own
set netlist [open $out/wire_probe.v w]
set ports {}
set body {}
for {set i 0} {$i < [llength $lengths]} {incr i} {
  lappend ports "input in_$i" "output out_$i"
  lappend body "  $driver drive_$i (.A(in_$i), .X(wire_$i));" "  $load load_$i (.A(wire_$i), .Y(out_$i));"
}
puts $netlist "module wire_probe ([join $ports {, }]);"
for {set i 0} {$i < [llength $lengths]} {incr i} {
  puts $netlist "  wire wire_$i;"
}
puts $netlist [join $body "\n"]
puts $netlist "endmodule"
close $netlist
read_verilog $out/wire_probe.v
link_design wire_probe

set margin 20.0
set pitch 15.12
set width [expr {[tcl::mathfunc::max {*}$lengths] + 4 * $margin}]
set height [expr {[llength $lengths] * $pitch + 2 * $margin}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "$margin $margin [expr {$width - $margin}] \
  [expr {$height - $margin}]" -site $site
make_tracks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [lindex [$row getOrigin] 1]}]]
set core_left [[$block getCoreArea] xMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc on_site {value} {
  upvar dbu dbu site_width site_width core_left core_left
  return [expr {$core_left + int(round(($value * $dbu - $core_left) / $site_width)) * $site_width}]
}

# the load's input lies the given length from the driver's output
for {set i 0} {$i < [llength $lengths]} {incr i} {
  set y [lindex $rows [expr {4 * $i}] 1]
  set drive [$block findInst drive_$i]
  $drive setLocation [on_site [expr {2 * $margin}]] $y
  $drive setPlacementStatus PLACED
  set driver_pin [[$drive findITerm X] getBBox]
  set load_inst [$block findInst load_$i]
  $load_inst setLocation 0 $y
  set load_pin [[$load_inst findITerm A] getBBox]
  set offset [expr {([$driver_pin xMin] + [$driver_pin xMax]) / 2 - ([$load_pin xMin] + [$load_pin xMax]) / 2}]
  $load_inst setLocation [on_site [expr {($offset + [lindex $lengths $i] * $dbu) / double($dbu)}]] $y
  $load_inst setPlacementStatus PLACED
  place_pin -pin_name in_$i -layer Metal3 -location "$margin [expr {$margin + $i * $pitch + 1.0}]" \
    -pin_size {0.4 0.4} -force_to_die_boundary
  place_pin -pin_name out_$i -layer Metal3 -location "$width [expr {$margin + $i * $pitch + 1.0}]" \
    -pin_size {0.4 0.4} -force_to_die_boundary
}
check_placement

# the ports as the level's constraints drive them
create_clock -name probe -period 10.0
set_input_delay 0 -clock probe [all_inputs]
set_output_delay 0 -clock probe [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

proc figures {label} {
  upvar lengths lengths handle handle
  for {set i 0} {$i < [llength $lengths]} {incr i} {
    set input [get_pins drive_$i/A]
    set output [get_pins drive_$i/X]
    set end [get_pins load_$i/A]
    set cell_delay [expr {max([get_property $output arrival_max_rise] - [get_property $input arrival_max_rise], \
      [get_property $output arrival_max_fall] - [get_property $input arrival_max_fall])}]
    set wire_delay [expr {max([get_property $end arrival_max_rise] - [get_property $output arrival_max_rise], \
      [get_property $end arrival_max_fall] - [get_property $output arrival_max_fall])}]
    puts $handle [format "%-10s %8.1f %9.3f %9.3f %9.3f %9.3f" $label [lindex $lengths $i] $cell_delay $wire_delay \
      [expr {$cell_delay + $wire_delay}] [get_property $end slew_max]]
  }
}
set handle [open $out/wire_delay.txt w]
puts $handle "$driver into $load A, corner $corner, late derate 1.05 on cells and wires (ns)"
puts $handle [format "%-10s %8s %9s %9s %9s %9s" wires length_um driver wire total slew]

# routed and extracted with the kit's rules, scaled to the corner as the final extraction does,
# before the wire values of the flow overwrite the technology's resistances
set_routing_layers -signal $signal_layers
global_route
detailed_route -output_drc $out/drc.rpt -droute_end_iter 8 -verbose 0
if {[file size $out/drc.rpt] > 0} {
  error "wire delay: the probe wires have routing violations, $out/drc.rpt"
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/wire_probe_typ.spef
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set source [open $out/wire_probe_typ.spef r]
set target [open $out/wire_probe_$corner.spef w]
while {[gets $source line] >= 0} {
  if {[string match {\*C_UNIT *} $line]} {
    set line "*C_UNIT $scale PF"
  }
  puts $target $line
}
close $source
close $target
read_spef $out/wire_probe_$corner.spef
figures extracted
foreach i [lsearch -all -glob [lmap net [$block getNets] {$net getName}] wire_*] {
  set net [lindex [$block getNets] $i]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "wire delay: [$net getName] is not routed"
  }
  set routed [expr {[$wire getLength] / double($dbu)}]
  puts $handle [format "%-10s %s routed %.1f um" {} [$net getName] $routed]
}

# the flow's wire values on the placement, as the stages before routing see the wire
source flow/common/rc.tcl
estimate_parasitics -placement
figures estimated
close $handle
puts [read [open $out/wire_delay.txt]]
