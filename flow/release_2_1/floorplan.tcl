source flow/common/setup.tcl

read_verilog $build/synth/$design.v
link_design $design
read_sdc $::env(SDC)

source flow/release_2_0/outline.tcl
source flow/$level/release_2_0_floorplan.tcl
if {[file exists flow/$level/release_2_1_floorplan.tcl]} {
  source flow/$level/release_2_1_floorplan.tcl
}
source flow/common/scan_swap.tcl
source flow/$level/grid.tcl

# the reset's own cells, placed and held before placement
source flow/$level/release_2_1_reset.tcl

file mkdir $build/floorplan
write_db $build/floorplan/$design.odb
write_def $build/floorplan/$design.def
report_design_area
