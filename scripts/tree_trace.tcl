# one run of the top's tree stage for the trace of its clock power or a trial: the flow's own tree
# stage (flow/common/tree.tcl) on the build tree in BUILD, with the file in TRACE_STEP, if given,
# sourced right before the tree is built, so that a run can aim the partitions' pins otherwise or
# add to the tree's options (tree_options)
rename clock_tree_synthesis clock_tree_synthesis_of_flow
proc clock_tree_synthesis {args} {
  set added {}
  if {[info exists ::env(TRACE_STEP)] && $::env(TRACE_STEP) ne ""} {
    puts "tree trace: $::env(TRACE_STEP)"
    set before [llength $::tree_options]
    uplevel #0 [list source $::env(TRACE_STEP)]
    set added [lrange $::tree_options $before end]
  }
  clock_tree_synthesis_of_flow {*}$args {*}$added
}
source flow/common/tree.tcl
