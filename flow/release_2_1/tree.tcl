source flow/release_2_0/tree.tcl
