# release 2.4 is laid out as release 2.3
source flow/release_2_3/eco.tcl
