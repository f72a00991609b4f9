source flow/common/setup.tcl
source flow/$level/release_1_3_tree.tcl
read_db $build/eco/$design.odb
read_sdc $::env(TREE_SDC)
source flow/common/rc.tcl
source flow/$level/clock.tcl
set_dont_use $::env(DONT_USE_CELLS)
file mkdir $build/cts

# the partitions' registers are aimed at the top's own, so their clock pins come later than the
# views' insertion delay alone would place them
foreach block $blocks {
  set_clock_latency $partition_clock_offset [get_pins -of_objects [get_cells -filter "ref_name == $block"] \
    -filter "name == core_clk"]
}

# every clock gate at its register group, so that its branch starts among its registers
source flow/common/gate_placement.tcl

# clock trees, built under the constraints in which every tree carries one clock; the level's
# settings may narrow the cells and the slew at the leaves
set tree_options {}
if {[llength $clock_cells]} {
  lappend tree_options -buf_list $clock_cells
}
if {$clock_max_slew > 0} {
  lappend tree_options -max_slew $clock_max_slew
}
estimate_parasitics -placement
clock_tree_synthesis {*}$tree_options -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -max_skew $clock_max_skew -latency_as_skew -no_gate_clones
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $build/cts/tree_latency.rpt
write_db $build/cts/tree.odb
