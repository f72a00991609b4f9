source flow/common/setup.tcl
read_def $build/splice/$design.def
file mkdir $build/final

check_placement -verbose
check_antennas -report_file $build/final/antenna.rpt

write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog -remove_cells $fill_cells $build/final/$design.v
