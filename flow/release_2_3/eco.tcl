# release 2.3 is laid out as release 2.2
source flow/release_2_2/eco.tcl
