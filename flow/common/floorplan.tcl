source flow/common/setup.tcl

read_verilog $build/synth/$design.v
link_design $design
read_sdc $::env(SDC)

source flow/$level/floorplan.tcl
source flow/common/scan_swap.tcl
source flow/$level/grid.tcl

# release steps
release_stage floorplan

file mkdir $build/floorplan
write_db $build/floorplan/$design.odb
write_def $build/floorplan/$design.def
report_design_area
