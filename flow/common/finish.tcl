source flow/common/setup.tcl
# a release with a recovery stage finishes its recovered layout
set finish_from [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "post"}]
read_db $build/$finish_from/$design.odb
read_sdc $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
file mkdir $build/final

# fill cells only, since the decap cells break the Metal1 rules
filler_placement $fill_cells
global_connect

# release steps
release_stage finish

check_placement -verbose

# the database and DEF that extraction and sign-off read
write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog -remove_cells $fill_cells $build/final/$design.v
