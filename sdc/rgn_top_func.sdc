# core clock
create_clock -name core_clk -period 6.510 [get_ports core_clk]
set_clock_uncertainty -setup 0.195 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 10.000 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.300 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.050 [get_clocks fabric_clk]

# functional mode
# test_mode at 0 selects the functional clocks and the synchronized resets
set_case_analysis 0 [get_ports test_mode]
# scan_en at 0 selects the functional data of the scan flops
set_case_analysis 0 [get_ports scan_en]
# the bist enables at 0 keep the antenna banks on their functional pins
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_BIST_EN"]

source sdc/rgn_common.sdc

set core_clock core_clk
set fabric_clock fabric_clk
source sdc/rgn_top_ports.sdc

# scan ports
# outside shift the scan ports are timed against core_clk with what the
# partitions' own scan budgets and 2 mm of top wire leave of the period
set_input_delay {*}$core_side -max 1.0 [get_ports scan_in*]
set_input_delay {*}$core_side -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_side -max 1.0 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0.0 [get_ports scan_out*]

source sdc/rgn_top_async.sdc
