# trial on release 2.4: the clock gates whose groups run under 5% of the full rate in both modes
# (eco/release_2_4/trials/idle_gates.txt) stand beside the core clock's mux, so that the way to
# their groups lies behind them
set block [ord::get_db_block]
set mux [$block findInst {u_clocks\/u_core_mux\/u_cell}]
lassign [$mux getLocation] mux_x mux_y
set moved 0
foreach name [split [string trim [read [open eco/release_2_4/trials/idle_gates.txt]]] "\n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "idle gates: no instance $name"
  }
  $inst setLocation $mux_x $mux_y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "idle gates: $moved gates moved to the core clock's mux"
detailed_placement
