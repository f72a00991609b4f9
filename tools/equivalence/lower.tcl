# words: top, generic netlist (ends in .gates.v), then the sources
set top [lindex $argv 0]
set netlist [lindex $argv 1]
set sources [lrange $argv 2 end]

set_thread_count $::env(THREADS)

foreach library $::env(LIB_FILES) {
  read_liberty $library
}

read_rtl -top $top -ignore_assertions {*}$sources
foreach box $::env(BLACKBOXES) {
  read_rtl -blackbox $box
}

# every register under its own name and polarity, so that two releases pair one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# generic gates straight after bit blasting, before any gate-level optimisation
synthesize -dump blast=$netlist -stop_after blast
