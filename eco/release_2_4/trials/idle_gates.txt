u_bist\/u_results_gate\/u_cell
u_chip_splitter\/g_path\[0\].u_path_queue\/u_tail_gate\/u_cell
u_chip_splitter\/g_path\[1\].u_path_queue\/u_tail_gate\/u_cell
u_chip_splitter\/g_path\[2\].u_path_queue\/u_tail_gate\/u_cell
u_chip_splitter\/g_path\[3\].u_path_queue\/u_tail_gate\/u_cell
u_chip_splitter\/u_port_queue\/u_tail_gate\/u_cell
u_combiner\/u_capture_gate\/u_cell
u_combiner\/u_intervals\/g_entry\[0\].u_gate\/u_cell
u_combiner\/u_intervals\/g_entry\[1\].u_gate\/u_cell
u_combiner\/u_intervals\/g_entry\[2\].u_gate\/u_cell
u_combiner\/u_intervals\/g_entry\[3\].u_gate\/u_cell
u_combiner\/u_intervals\/u_pointer_gate\/u_cell
u_combiner\/u_words\/g_entry\[0\].u_gate\/u_cell
u_combiner\/u_words\/g_entry\[1\].u_gate\/u_cell
u_combiner\/u_words\/g_entry\[2\].u_gate\/u_cell
u_combiner\/u_words\/g_entry\[3\].u_gate\/u_cell
u_combiner\/u_words\/u_pointer_gate\/u_cell
u_crossing\/u_config_gate\/u_cell
u_est_splitter\/g_path\[0\].u_path_queue\/u_head_gate\/u_cell
u_est_splitter\/g_path\[0\].u_path_queue\/u_tail_gate\/u_cell
u_est_splitter\/g_path\[1\].u_path_queue\/u_head_gate\/u_cell
u_est_splitter\/g_path\[1\].u_path_queue\/u_tail_gate\/u_cell
u_est_splitter\/g_path\[2\].u_path_queue\/u_head_gate\/u_cell
u_est_splitter\/g_path\[2\].u_path_queue\/u_tail_gate\/u_cell
u_est_splitter\/g_path\[3\].u_path_queue\/u_head_gate\/u_cell
u_est_splitter\/g_path\[3\].u_path_queue\/u_tail_gate\/u_cell
u_est_splitter\/u_port_queue\/u_head_gate\/u_cell
u_est_splitter\/u_port_queue\/u_tail_gate\/u_cell
u_shaping\/u_result_gate\/u_cell
u_sym_splitter\/g_path\[0\].u_path_queue\/u_tail_gate\/u_cell
u_sym_splitter\/g_path\[1\].u_path_queue\/u_tail_gate\/u_cell
u_sym_splitter\/g_path\[2\].u_path_queue\/u_tail_gate\/u_cell
u_sym_splitter\/g_path\[3\].u_path_queue\/u_tail_gate\/u_cell
u_sym_splitter\/u_port_queue\/u_tail_gate\/u_cell
