source flow/common/setup.tcl
read_db $build/floorplan/$design.odb
read_sdc $::env(SDC)
source flow/common/rc.tcl
source flow/$level/clock.tcl
set_dont_use $::env(DONT_USE_CELLS)

# global placement, then scan chains by location
global_placement -timing_driven -routability_driven -density $place_density
source flow/common/scan_stitch.tcl

# electrical repair and legal rows
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair on placed wires
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

file mkdir $build/place
write_db $build/place/$design.odb
write_def $build/place/$design.def
write_verilog $build/place/$design.v

set stage place
source flow/common/report.tcl
