source flow/common/setup.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl

# the wires as the placement estimates them, with the test ports switching so that their
# nets are estimated too
set spef $::env(SPEF)
unset_case_analysis [get_ports {scan_en test_mode}]
file delete $spef
estimate_parasitics -placement -spef_file $spef
if {![file exists $spef]} {
  error "estimated parasitics: the estimate wrote no $spef"
}

proc spef_name {name} {
  regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} $name] {\\&}
}

# The estimate leaves out nets that tie cells hold at a constant, and the logic that they fix,
# which the flat session would refuse as unannotated. No edge travels on such a net, so each
# gets a wire of no length, once the timer shows it to be constant.
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set entries {}
foreach line [split $listing "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set driver_node "*I [spef_name [get_full_name [get_property $driver instance]]]:[get_property $driver name] O"
  } else {
    set driver [get_ports -quiet $name]
    if {![llength $driver]} {
      error "estimated parasitics: $name, left out of the estimate, is no pin or port"
    }
    set driver_node "*P [spef_name [get_full_name $driver]] I"
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads {}
  if {[llength $net] && $net ne "NULL"} {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend loads "*I [spef_name [get_full_name [get_property $load instance]]]:[get_property $load name] I"
    }
    foreach load [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend loads "*P [spef_name [get_full_name $load]] O"
    }
  }
  if {![llength $loads]} {
    continue
  }
  if {[get_property $driver is_port] || [sta::pin_sim_logic_value $driver] ni {0 1}} {
    error "estimated parasitics: the estimate leaves out the net of $name, which is not held at a constant"
  }
  set text "*D_NET [spef_name [get_full_name $net]] 0\n*CONN\n$driver_node\n[join $loads \n]\n*RES\n"
  set index 0
  foreach load $loads {
    append text "[incr index] [lindex [split $driver_node " "] 1] [lindex [split $load " "] 1] 0\n"
  }
  lappend entries "$text*END\n"
}
set handle [open $spef a]
puts -nonewline $handle \n[join $entries \n]
close $handle
puts "estimated parasitics: [llength $entries] constant nets added to $spef with no wire"
