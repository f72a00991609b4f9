source flow/common/setup.tcl
read_db $build/spares/$design.odb
file mkdir $build/final

# fill where the new cells left room
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog -remove_cells $fill_cells $build/final/$design.v
