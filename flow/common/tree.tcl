source flow/common/setup.tcl
read_db $build/eco/$design.odb
read_sdc $::env(TREE_SDC)
source flow/common/rc.tcl
source flow/$level/clock.tcl
set_dont_use $::env(DONT_USE_CELLS)
file mkdir $build/cts

# release steps ahead of the tree, which may add to the tree's options
set tree_options {}
release_stage tree

# clock trees, built under the constraints in which every tree carries one clock
estimate_parasitics -placement
clock_tree_synthesis {*}$tree_options -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -max_skew $clock_max_skew -latency_as_skew -no_gate_clones
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $build/cts/tree_latency.rpt
write_db $build/cts/tree.odb
