# one run of the top's tree stage for the trace of its clock power: the flow's own tree stage
# (flow/common/tree.tcl) on the build tree in BUILD, with the file in TRACE_STEP, if given,
# sourced right before the tree is built, so that a run can aim the partitions' pins otherwise
rename clock_tree_synthesis clock_tree_synthesis_of_flow
proc clock_tree_synthesis {args} {
  if {[info exists ::env(TRACE_STEP)] && $::env(TRACE_STEP) ne ""} {
    puts "tree trace: $::env(TRACE_STEP)"
    uplevel #0 [list source $::env(TRACE_STEP)]
  }
  clock_tree_synthesis_of_flow {*}$args
}
source flow/common/tree.tcl
