# antenna samples
set core_side [at_mean_arrival $core_clock]
set_input_delay {*}$core_side -max 3.6 [get_ports ant_in_*]
set_input_delay {*}$core_side -min 0.0 [get_ports ant_in_*]
set_output_delay {*}$core_side -max 2.9 [get_ports ant_out_*]
set_output_delay {*}$core_side -min 0.0 [get_ports ant_out_*]

# receiver streams
set stream_inputs [get_ports {chip_valid chip_data* sym_valid sym_data* est_valid est_data*}]
set stream_readies [get_ports {chip_ready sym_ready est_ready}]
set_input_delay {*}$core_side -max 2.9 $stream_inputs
set_input_delay {*}$core_side -min 0.0 $stream_inputs
set_output_delay {*}$core_side -max 2.9 $stream_readies
set_output_delay {*}$core_side -min 0.0 $stream_readies

# ahb-lite
set fabric_side [at_mean_arrival $fabric_clock]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_side -max 4.0 $ahb_inputs
set_input_delay {*}$fabric_side -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_side -max 4.0 $ahb_outputs
set_output_delay {*}$fabric_side -min 0.0 $ahb_outputs
