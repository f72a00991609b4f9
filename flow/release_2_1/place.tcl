source flow/release_2_0/place.tcl
