# test clock
# in shift mode the top's clock mux puts test_clk on the core_clk port
create_clock -name test_clk -period 40.000 [get_ports core_clk]
set_clock_uncertainty -setup 0.300 [get_clocks test_clk]
set_clock_uncertainty -hold 0.050 [get_clocks test_clk]

# shift mode
# test_mode at 1, as at the top
set_case_analysis 1 [get_ports test_mode]
# scan_en at 1 selects the test inputs of the scan flops
set_case_analysis 1 [get_ports scan_en]

source sdc/rgn_common.sdc

set core_clock test_clk
source sdc/rgn_path_ports.sdc

# scan ports
# the top passes its scan ports straight to the partition over up to 2 mm of
# buffered wire, which adds 1.2 ns to the top's 16 ns
set test_side [at_mean_arrival test_clk]
set_input_delay {*}$test_side -max 18.0 [get_ports scan_in*]
set_input_delay {*}$test_side -min 0.0 [get_ports scan_in*]
set_output_delay {*}$test_side -max 18.0 [get_ports scan_out*]
set_output_delay {*}$test_side -min 0.0 [get_ports scan_out*]
