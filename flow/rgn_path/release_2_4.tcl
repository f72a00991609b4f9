# release 2.4 is laid out with release 2.3's settings
source flow/rgn_path/release_2_3.tcl
