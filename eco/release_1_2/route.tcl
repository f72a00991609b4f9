source flow/common/setup.tcl
read_def $build/connect/$design.def
source flow/common/rc.tcl
file mkdir $build/route

set block [ord::get_db_block]
set list [open $build/connect/touched.txt]
set touched [split [string trim [read $list]] \n]
close $list

# The router moves untouched wires to clear room for new ones, whatever their wire type or
# dont_touch says. In this scratch session every other routed net becomes a special net with
# its shapes as special wires, which the router keeps as they are; only the touched nets' new
# wiring is taken from here into the layout.
set held {}
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [$net getName] in $touched} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "route: [llength $held] nets held as special wiring, $shapes shapes"

foreach name $touched {
  if {[$block findNet $name] eq "NULL"} {
    error "route: no net $name"
  }
}
global_route -allow_congestion -verbose
detailed_route -output_drc $build/route/drc.rpt -droute_end_iter $route_iterations -or_seed 1 -verbose 1

# the held nets are written without wires, since the splice takes only the touched ones
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $build/route/$design.def
