# test clock
create_clock -name test_clk -period 40.000 [get_ports test_clk]
set_clock_uncertainty -setup 0.300 [get_clocks test_clk]
set_clock_uncertainty -hold 0.050 [get_clocks test_clk]

# capture mode
# test_mode at 1 puts test_clk on both trees through the clock muxes, lets the
# resets bypass their synchronizers and holds the macros on their bist pins
set_case_analysis 1 [get_ports test_mode]
# scan_en at 0 selects the functional data of the scan flops, so every path
# between the core and the fabric registers is a test_clk path with a hold check
set_case_analysis 0 [get_ports scan_en]

source sdc/rgn_common.sdc

set core_clock test_clk
set fabric_clock test_clk
source sdc/rgn_top_ports.sdc

# scan ports
# the last flop of each chain shows its captured bit on scan_out before the
# first shift, so the ports keep their shift budgets
set test_side [at_mean_arrival test_clk]
set_input_delay {*}$test_side -max 16.0 [get_ports scan_in*]
set_input_delay {*}$test_side -min 0.0 [get_ports scan_in*]
set_output_delay {*}$test_side -max 16.0 [get_ports scan_out*]
set_output_delay {*}$test_side -min 0.0 [get_ports scan_out*]

# resets
# the tester holds both resets released through capture as through shift, and
# through the bypass they reach every flop, so half a test period bounds them
# and they have no hold check
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
