source flow/common/setup.tcl
read_db $::env(BASE)
read_sdc $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
file mkdir $build/ident

set block [ord::get_db_block]
set tech_db [ord::get_db]
set ident 0x52470101

proc output_net {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ident: no register $name"
  }
  return [[$inst findITerm Q] getNet]
}

# new names take the database's escapes, as the netlist's hierarchical names have them
proc escaped {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc add_cell {master name x y} {
  upvar block block tech_db tech_db added added
  set inst [odb::dbInst_create $block [$tech_db findMaster $master] [escaped $name]]
  if {$inst eq "NULL"} {
    error "ident: cannot add $name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

proc add_net {name} {
  upvar block block touched touched
  set net [odb::dbNet_create $block [escaped $name]]
  lappend touched $net
  return $net
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  error "ident: no driver of [$net getName]"
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# free space for the new cells, and every old cell held in place
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set added {}
set touched {}

# the address decode of IDENT: a read whose registered index is 7
set valid [output_net {u_registers/access_valid$_DFF_PP0_}]
set write [output_net {u_registers/access_write$_DFF_PP0_}]
set index [lmap bit {0 1 2} {output_net "u_registers/access_index\[$bit\]\$_DFF_PP0_"}]
set sources {}
foreach net [list $valid $write {*}$index] {
  lappend sources [[driver_of $net] getInst]
}
lassign [centre $sources] x y
set decode [add_cell sg13g2_and4_1 u_registers/ident_decode $x $y]
set decoded [add_net u_registers/ident_decoded]
[$decode findITerm A] connect $valid
[$decode findITerm B] connect [lindex $index 0]
[$decode findITerm C] connect [lindex $index 1]
[$decode findITerm D] connect [lindex $index 2]
[$decode findITerm X] connect $decoded
set select [add_cell sg13g2_nor2b_2 u_registers/ident_select $x $y]
set selected [add_net u_registers/ident_selected]
[$select findITerm A] connect $write
[$select findITerm B_N] connect $decoded
[$select findITerm Y] connect $selected
lappend touched $valid $write {*}$index

# the read data bits that IDENT sets, with the output buffer or tie cell that drives each port
set bits {}
for {set bit 0} {$bit < 32} {incr bit} {
  if {$bit < 16 || ($ident >> $bit) & 1} {
    lappend bits $bit
  }
}
foreach bit $bits {
  set port_net [[$block findBTerm "ahb_hrdata\[$bit\]"] getNet]
  dict set drivers $bit [driver_of $port_net]
}

# four buffers of the select, each for the bits whose ports lie together, within the fanout limit
set loads_per_buffer 6
set buffers {}
for {set first 0} {$first < [llength $bits]} {incr first $loads_per_buffer} {
  set group [lrange $bits $first [expr {$first + $loads_per_buffer - 1}]]
  set number [llength $buffers]
  lassign [centre [lmap bit $group {[dict get $drivers $bit] getInst}]] x y
  set buffer [add_cell sg13g2_buf_2 "u_registers/ident_select_buffer\[$number\]" $x $y]
  set net [add_net "u_registers/ident_select_buffered\[$number\]"]
  [$buffer findITerm A] connect $selected
  [$buffer findITerm X] connect $net
  foreach bit $group {
    dict set select_of $bit $net
  }
  lappend buffers $buffer
}

foreach bit $bits {
  set driver [dict get $drivers $bit]
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  lassign [$driver_inst getLocation] x y
  set name "u_registers/ident_read\[$bit\]"
  if {$driver_master in {sg13g2_tielo sg13g2_tiehi}} {
    # a port that was tied low: the tie cell is left unconnected, and the select drives the port
    set port_net [$driver getNet]
    $driver disconnect
    $driver_inst setDoNotTouch 1
    set gate [add_cell sg13g2_buf_2 $name $x $y]
    [$gate findITerm A] connect [dict get $select_of $bit]
    [$gate findITerm X] connect $port_net
    lappend touched $port_net
    continue
  }

  # otherwise the new gate goes ahead of the port's output buffer
  set buffer_input [$driver_inst findITerm A]
  set old_net [$buffer_input getNet]
  set new_net [add_net "u_registers/ident_data\[$bit\]"]
  $buffer_input disconnect
  $buffer_input connect $new_net
  lappend touched $old_net
  if {$bit >= 16} {
    set gate [add_cell sg13g2_or2_1 $name $x $y]
    [$gate findITerm A] connect $old_net
    [$gate findITerm B] connect [dict get $select_of $bit]
    [$gate findITerm X] connect $new_net
    continue
  }

  # the revision bits, each from a tie cell with one of the other value beside it, named
  # as synthesis names them from the RTL
  set high [expr {($ident >> $bit) & 1}]
  set arm [expr {$high ? "g_high" : "g_low"}]
  set used [add_cell [expr {$high ? "sg13g2_tiehi" : "sg13g2_tielo"}] \
    "u_registers/g_revision\[$bit\].u_bit/$arm.u_tie" $x $y]
  set other [add_cell [expr {$high ? "sg13g2_tielo" : "sg13g2_tiehi"}] \
    "u_registers/g_revision\[$bit\].u_bit/$arm.u_other" $x $y]
  set revision [add_net "u_registers/revision_bits\[$bit\]"]
  [$used findITerm [expr {$high ? "L_HI" : "L_LO"}]] connect $revision
  $used setDoNotTouch 1
  $other setDoNotTouch 1
  set gate [add_cell sg13g2_a21o_1 $name $x $y]
  [$gate findITerm A1] connect [dict get $select_of $bit]
  [$gate findITerm A2] connect $revision
  [$gate findITerm B1] connect $old_net
  [$gate findITerm X] connect $new_net
}

# only the new cells move, and only the nets whose pins changed are routed again
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ident: [llength $added] cells added"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "ident: %-48s %-16s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ident: routed again [$net getName]"
}
global_route -allow_congestion
detailed_route -output_drc $build/ident/drc.rpt -droute_end_iter $route_iterations -or_seed 1 -verbose 1
check_antennas -report_file $build/ident/antenna.rpt

write_db $build/ident/$design.odb
write_def $build/ident/$design.def
