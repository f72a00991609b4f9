source flow/common/setup.tcl
read_db $build/floorplan/$design.odb
read_sdc $::env(SDC)
source flow/common/rc.tcl
source flow/$level/clock.tcl
set_dont_use $::env(DONT_USE_CELLS)

# a tie cell for each load before the placer buffers the tie nets; repair then merges close ones
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO

# global placement, then scan chains by location
global_placement -timing_driven -routability_driven -density $place_density
# release steps on the global placement, before the chains are stitched by location
release_stage global_placement
source flow/common/scan_stitch.tcl

# release steps after global placement
release_stage place

# a buffer at each port that switches
buffer_ports -inputs -outputs

# electrical repair and legal rows
# the held test ports get buffer trees too
estimate_parasitics -placement
repair_design -case_ports -slew_margin $place_slew_margin -cap_margin $place_cap_margin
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
