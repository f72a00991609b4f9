# receiver streams
set core_side [at_mean_arrival $core_clock]
set stream_inputs [get_ports {chip_valid chip_data* sym_valid sym_data* est_valid est_data*}]
set stream_readies [get_ports {chip_ready sym_ready est_ready}]
set_input_delay {*}$core_side -max 3.0 $stream_inputs
set_input_delay {*}$core_side -min 0.0 $stream_inputs
set_output_delay {*}$core_side -max 3.0 $stream_readies
set_output_delay {*}$core_side -min 0.0 $stream_readies

# timebase and configuration
set control_inputs [get_ports {time_start time_chip* time_parity cfg_enable cfg_kp* cfg_ki* bist_start}]
set_input_delay {*}$core_side -max 3.0 $control_inputs
set_input_delay {*}$core_side -min 0.0 $control_inputs

# sums and status
set result_outputs [get_ports {sum_valid sum_data* bist_done bist_fail* run_ready}]
set_output_delay {*}$core_side -max 3.0 $result_outputs
set_output_delay {*}$core_side -min 0.0 $result_outputs

# reset
# the top's synchronized reset is released by a top register like any other
# port, so recovery and removal are timed to the same budget; in shift the
# tester holds it released
set_input_delay {*}$core_side -max 3.0 [get_ports core_rst_n]
set_input_delay {*}$core_side -min 0.0 [get_ports core_rst_n]
