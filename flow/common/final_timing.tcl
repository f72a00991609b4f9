source flow/common/setup.tcl
read_db $build/final/$design.odb
read_sdc $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics of the finished layout, as sign-off extracts them at its slow and fast corners
foreach name $corners {
  read_spef -corner $name $build/final/${design}_$name.spef
}
set stage final
source flow/common/report.tcl
