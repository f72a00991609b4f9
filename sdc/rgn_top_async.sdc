# resets
# both resets are asynchronous and reach only their reset synchronizers and
# the synchronizers that carry each into the other domain, so one core period
# bounds them and they have no hold check
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# clock domain crossing
# every path between the asynchronous core and fabric clocks ends on the first
# stage of a synchronizer or on a register that takes held data once its
# synchronized flag allows it, so a bound of 5 ns, under one core period, lets
# the held data settle before its flag leaves the synchronizer
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
