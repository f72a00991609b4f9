# release 2.2 is laid out as release 2.1
source flow/release_2_1/place.tcl
