# test clock
create_clock -name test_clk -period 40.000 [get_ports test_clk]
set_clock_uncertainty -setup 0.300 [get_clocks test_clk]
set_clock_uncertainty -hold 0.050 [get_clocks test_clk]

# shift mode
# test_mode at 1 puts test_clk on both trees through the clock muxes and lets
# the resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en at 1 selects the test inputs of the scan flops
set_case_analysis 1 [get_ports scan_en]

source sdc/rgn_common.sdc

set core_clock test_clk
set fabric_clock test_clk
source sdc/rgn_top_ports.sdc

# scan ports
set test_side [at_mean_arrival test_clk]
set_input_delay {*}$test_side -max 16.0 [get_ports scan_in*]
set_input_delay {*}$test_side -min 0.0 [get_ports scan_in*]
set_output_delay {*}$test_side -max 16.0 [get_ports scan_out*]
set_output_delay {*}$test_side -min 0.0 [get_ports scan_out*]

# resets
# the tester holds both resets released while it shifts, and through the bypass
# they reach every flop, so half a test period bounds them and they have no
# hold check
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
