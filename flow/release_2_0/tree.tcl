source flow/release_1_3/tree.tcl
