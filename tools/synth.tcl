# words: top, netlist, constraints, stages folder, then the sources
set top [lindex $argv 0]
set netlist [lindex $argv 1]
set constraints [lindex $argv 2]
set stages [lindex $argv 3]
set sources [lrange $argv 4 end]
set reports [file dirname $netlist]

set_thread_count $::env(THREADS)

# slow corner, macros last
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

read_rtl -top $top -ignore_assertions {*}$sources
foreach box $::env(BLACKBOXES) {
  read_rtl -blackbox $box
}

# registers stay as written, so that the rtl check and equivalence can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_flatten_separator /

# every partition port is registered and layout adds no port buffers
set_layout_estimate -no_port_buffers

read_sdc -read_dir /opt/signoff $constraints

synthesize -stages $stages
report_results > $reports/results.txt
report_estimate > $reports/estimate.txt
report_cell_usage > $reports/cells.txt
report_design_area > $reports/area.txt
write_netlist $netlist
