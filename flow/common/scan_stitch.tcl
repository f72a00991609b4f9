# scan chains by location, after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stripe [expr {40 * $dbu}]

# flops by clock domain, each domain in stripes that turn at the die edge
set order {}
foreach clock [lsort [lmap object [all_clocks] {get_full_name $object}]] {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    if {[info exists domain($inst)]} {
      continue
    }
    set domain($inst) $clock
    lassign [$inst getLocation] x y
    set band [expr {$y / $stripe}]
    lappend flops [list $inst $band [expr {$band % 2 ? -$x : $x}]]
  }
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $flops]] {
    lappend order [lindex $entry 0]
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# a latch low on the launching clock holds the bit for half a cycle between trees
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
proc lockup {previous next index} {
  global latch_master tie_master
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $latch_master scan_lockup_$index]
  set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$index]
  lassign [$previous getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set high [odb::dbNet_create $block scan_lockup_high_$index]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net $previous Q]
  return [output_net $latch Q]
}

# every chain ends on a flop of the clock with the most flops, which times the
# scan ports, and never on the first stage of a synchronizer
foreach inst $order {
  incr domain_size($domain($inst))
}
set port_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get domain_size]] 0]

# equal lengths
set total [llength $order]
set length [expr {($total + $scan_chains - 1) / $scan_chains}]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  for {set last [expr {[llength $flops] - 1}]} {$last > 0} {incr last -1} {
    set inst [lindex $flops $last]
    if {$domain($inst) eq $port_domain && ![string match *first_stage* [$inst getName]]} {
      break
    }
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  # nor does a lockup latch follow a first stage, whose only load must be its second stage:
  # such a stage trades places with the nearest flop before it in the same domain
  for {set index 0} {$index < [llength $flops] - 1} {incr index} {
    set inst [lindex $flops $index]
    if {$domain($inst) eq $domain([lindex $flops [expr {$index + 1}]]) || ![string match *first_stage* [$inst getName]]} {
      continue
    }
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      set candidate [lindex $flops $other]
      if {$domain($candidate) ne $domain($inst)} {
        set other -1
        break
      }
      if {![string match *first_stage* [$candidate getName]]} {
        break
      }
    }
    if {$other < 0} {
      error "scan: chain $chain turns to another clock after [$inst getName], a synchronizer's first stage"
    }
    lset flops $other $inst
    lset flops $index $candidate
  }

  set net [port_net "scan_in\[$chain\]"]
  set previous {}
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    if {$previous ne "" && $domain($previous) ne $domain($inst)} {
      set net [lockup $previous $inst [incr lockups]]
    }
    $scan_data connect $net
    set previous $inst
    set net [output_net $inst Q]
  }

  # the output port leaves its tie cell for the last flop
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
  puts "scan: chain $chain from scan_in\[$chain\] with [llength $flops] flops"
}
puts "scan: $total flops in $scan_chains chains, $lockups lockup latches"
