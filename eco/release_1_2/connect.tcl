source flow/common/setup.tcl
read_db $::env(BASE)
file mkdir $build/connect

set block [ord::get_db_block]
set revision 0x0102
set revision_laid 0x0101

# names take the database's escapes, as the netlist's hierarchical names have them
proc escaped {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "connect: no instance $name"
  }
  return $inst
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return {}
}

# the net behind a chain of buffers
proc root_of {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq {} || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc inputs_of {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  return $nets
}

# DELAY's write enable: of the nets that select every bit's next value, the one whose
# complement the other is
set common {}
for {set bit 0} {$bit < 10} {incr bit} {
  set flop [instance "u_registers/delay\[$bit\]\$_DFFE_PP0P_"]
  set roots {}
  set cone [list [[$flop findITerm D] getNet]]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach net $cone {
      set driver [driver_of $net]
      if {$driver eq {}} {
        continue
      }
      foreach input [inputs_of [$driver getInst]] {
        lappend next $input
        lappend roots [root_of $input]
      }
    }
    set cone $next
  }
  set roots [lsort -unique $roots]
  if {$bit == 0} {
    set common $roots
  } else {
    set kept {}
    foreach net $common {
      if {$net in $roots} {
        lappend kept $net
      }
    }
    set common $kept
  }
}
set write_enable {}
foreach net $common {
  foreach other $common {
    set driver [driver_of $other]
    if {$driver eq {}} {
      continue
    }
    set inst [$driver getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]] && [[$inst findITerm A] getNet] eq $net} {
      lappend write_enable $net
    }
  }
}
if {[llength $write_enable] != 1} {
  error "connect: DELAY's write enable not found, candidates [lmap net $common {$net getName}]"
}
set write_enable [lindex $write_enable 0]
set decoder [driver_of $write_enable]
if {$decoder eq {}} {
  error "connect: DELAY's write enable has no driver"
}
puts "connect: DELAY's write enable [$write_enable getName], driven by\
  [[$decoder getInst] getName] ([[[$decoder getInst] getMaster] getName])"
set enable [[[instance {u_registers/enable$_DFFE_PP0P_}] findITerm Q] getNet]

# the nearest spare multiplexer to the decoder and the enable's loads
set x 0
set y 0
set terms [$write_enable getITerms]
foreach term $terms {
  lassign [[$term getInst] getLocation] term_x term_y
  incr x $term_x
  incr y $term_y
}
set x [expr {$x / [llength $terms]}]
set y [expr {$y / [llength $terms]}]
set spare {}
set nearest {}
foreach inst [$block getInsts] {
  if {![string match spare_*_mux2 [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
  if {$nearest eq {} || $distance < $nearest} {
    set nearest $distance
    set spare $inst
  }
}
set tie [[$spare findITerm A1] getNet]
foreach pin {A0 S} {
  if {[[$spare findITerm $pin] getNet] ne $tie} {
    error "connect: [$spare getName] $pin is not tied"
  }
}
if {[[$spare findITerm X] getNet] ne "NULL"} {
  error "connect: [$spare getName] already drives [[[$spare findITerm X] getNet] getName]"
}
puts [format "connect: spare %s at %.1f um from the write enable's cells" [$spare getName] \
  [ord::dbu_to_microns $nearest]]

# the hold-off: the decoded write passes only while enable is 0, through the multiplexer
# whose other input stays tied low
$spare setDoNotTouch 0
$tie setDoNotTouch 0
set addressed [odb::dbNet_create $block [escaped u_registers/delay_addressed]]
$decoder disconnect
$decoder connect $addressed
[$spare findITerm A0] disconnect
[$spare findITerm A0] connect $addressed
[$spare findITerm S] disconnect
[$spare findITerm S] connect $enable
[$spare findITerm X] connect $write_enable
$spare setDoNotTouch 1
$tie setDoNotTouch 1
set touched [list $write_enable $addressed $enable $tie]

# the revision bits that change take the other tie cell of their pair
for {set bit 0} {$bit < 16} {incr bit} {
  set laid [expr {($revision_laid >> $bit) & 1}]
  if {$laid == (($revision >> $bit) & 1)} {
    continue
  }
  set arm [expr {$laid ? "g_high" : "g_low"}]
  set used [instance "u_registers/g_revision\[$bit\].u_bit/$arm.u_tie"]
  set other [instance "u_registers/g_revision\[$bit\].u_bit/$arm.u_other"]
  set used_term [$used findITerm [expr {$laid ? "L_HI" : "L_LO"}]]
  set other_term [$other findITerm [expr {$laid ? "L_LO" : "L_HI"}]]
  set net [$used_term getNet]
  if {$net eq "NULL" || [$other_term getNet] ne "NULL"} {
    error "connect: revision bit $bit is not on [$used getName]"
  }
  $used setDoNotTouch 0
  $other setDoNotTouch 0
  $used_term disconnect
  $other_term connect $net
  $used setDoNotTouch 1
  $other setDoNotTouch 1
  lappend touched $net
  puts "connect: revision bit $bit from [$other getName]"
}

# the touched nets lose their wires, and only they are routed again
set list [open $build/connect/touched.txt w]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $list [$net getName]
  puts "connect: route again [$net getName], [llength [$net getITerms]] pins"
}
close $list

write_db $build/connect/$design.odb
write_def $build/connect/$design.def
