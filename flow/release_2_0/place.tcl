source flow/release_1_3/place.tcl
