# release 2.3 is laid out with release 2.2's settings
source flow/rgn_path/release_2_2.tcl
