# release 2.2 is laid out with release 2.1's settings
source flow/rgn_top/release_2_1.tcl
