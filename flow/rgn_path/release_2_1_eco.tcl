# An input whose first cell stands far from its pin gets a buffer at the pin, held there, so that
# the partition's timing views see the pin's own load rather than a long wire, which the top's
# driver sees otherwise than the views model it. The held test ports keep their buffer trees.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  if {$name in {core_clk test_mode scan_en}} {
    continue
  }
  set bterm [$block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  if {$nearest eq "" || $nearest <= $port_buffer_reach * $dbu} {
    continue
  }
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 10 * $dbu) / double($dbu)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 10 * $dbu) / double($dbu)}]
  set label [string map {[ _ ] {}} $name]
  set buffer [insert_buffer -net [get_nets -of_objects $port] -buffer_cell $port_buffer_cell \
    -location [list $x $y] -buffer_name port_$label -net_name port_${label}_n]
  set_dont_touch $buffer
  puts "port buffer: $name, first cell [format %.1f [expr {double($nearest) / $dbu}]] um from its pin"
  incr port_buffers
}
puts "port buffer: $port_buffers inputs buffered at their pins"
