module rgn_path
  import rgn_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         chip_valid,
  output logic         chip_ready,
  // the partition bits and reserved fields of the beats are not stored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  chip_data,
  input  logic         sym_valid,
  output logic         sym_ready,
  input  logic [63:0]  sym_data,
  input  logic         est_valid,
  output logic         est_ready,
  input  logic [63:0]  est_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         sum_valid,
  output logic [127:0] sum_data,
  input  logic         time_start,
  input  logic [11:0]  time_chip,
  input  logic         time_parity,
  input  logic         cfg_enable,
  input  logic [4:0]   cfg_kp,
  input  logic [4:0]   cfg_ki,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [4:0]   bist_fail,
  output logic         run_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [2:0]   scan_out
);

  // port registers
  logic time_start_q;
  logic [11:0] time_chip_q;
  logic time_parity_q;
  logic cfg_enable_q;
  logic [4:0] cfg_kp_q;
  logic [4:0] cfg_ki_q;
  logic bist_start_q;

  // The timebase and settings change a few times an interval at most, so the
  // port registers are clocked only in a cycle in which one of them takes a new
  // value. The sweep after reset keeps the gate open as well, so that registers
  // without a reset start known in four-state simulation.
  logic sweep_active;
  logic port_change;
  logic port_clk;

  assign port_change = {time_start, time_chip, time_parity, cfg_enable, cfg_kp, cfg_ki, bist_start}
                    != {time_start_q, time_chip_q, time_parity_q, cfg_enable_q, cfg_kp_q, cfg_ki_q, bist_start_q};

  rgn_clock_gate u_port_gate (
    .clk         (core_clk),
    .enable      (port_change || sweep_active || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      time_start_q <= 1'b0;
      cfg_enable_q <= 1'b0;
      bist_start_q <= 1'b0;
      cfg_kp_q <= 5'(KP_RESET);
      cfg_ki_q <= 5'(KI_RESET);
    end else begin
      time_start_q <= time_start;
      cfg_enable_q <= cfg_enable;
      bist_start_q <= bist_start;
      cfg_kp_q <= cfg_kp;
      cfg_ki_q <= cfg_ki;
    end
  end

  always_ff @(posedge port_clk) begin
    time_chip_q <= time_chip;
    time_parity_q <= time_parity;
  end

  // scan is stitched after the floorplan
  assign scan_out = 3'b000;

  // partition state
  logic partition_running;
  logic partition_running_next;
  logic open_now;
  logic open_next;

  assign open_now = cfg_enable_q && partition_running && !bist_start_q;
  assign open_next = cfg_enable && partition_running_next && !bist_start;

  // stream queues
  logic take_chip;
  logic take_symbol;
  logic take_estimate;
  logic chip_eligible;
  logic symbol_eligible;
  logic estimate_eligible;
  logic [34:0] chip_head;
  logic [54:0] symbol_head;
  logic [48:0] estimate_head;

  rgn_path_queue #(
    .WIDTH (35)
  ) u_chip_queue (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .open_now      (open_now),
    .open_next     (open_next),
    .in_valid      (chip_valid),
    .in_ready      (chip_ready),
    .in_data       ({chip_data[37:27], chip_data[23:0]}),
    .pop           (take_chip),
    .head_eligible (chip_eligible),
    .head_data     (chip_head)
  );

  rgn_path_queue #(
    .WIDTH (55)
  ) u_symbol_queue (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .open_now      (open_now),
    .open_next     (open_next),
    .in_valid      (sym_valid),
    .in_ready      (sym_ready),
    .in_data       ({sym_data[61:55], sym_data[47:0]}),
    .pop           (take_symbol),
    .head_eligible (symbol_eligible),
    .head_data     (symbol_head)
  );

  rgn_path_queue #(
    .WIDTH (49)
  ) u_estimate_queue (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .open_now      (open_now),
    .open_next     (open_next),
    .in_valid      (est_valid),
    .in_ready      (est_ready),
    .in_data       ({est_data[61:45], est_data[31:0]}),
    .pop           (take_estimate),
    .head_eligible (estimate_eligible),
    .head_data     (estimate_head)
  );

  // interval sequencer
  logic decide_visit;
  logic decide_correction;
  logic decide_estimate;
  logic decide_chip;
  logic [6:0] decide_context;
  logic decide_bank;
  logic interval_active;
  logic clear_bank;
  logic clear_bank_index;
  logic [6:0] interval_chip;
  logic interval_parity;
  logic [9:0] interval_alpha;
  logic sum_load;
  logic sum_bank;
  logic [1:0] sum_chip;

  rgn_path_sequencer u_sequencer (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .time_start        (time_start_q),
    .time_chip         (time_chip_q),
    .time_parity       (time_parity_q),
    .accept_start      (partition_running),
    .open_now          (open_now),
    .chip_eligible     (chip_eligible),
    .chip_user         (chip_head[34:31]),
    .symbol_eligible   (symbol_eligible),
    .symbol_context    (symbol_head[54:48]),
    .estimate_eligible (estimate_eligible),
    .estimate_context  (estimate_head[48:42]),
    .estimate_parity   (estimate_head[40]),
    .take_chip         (take_chip),
    .take_symbol       (take_symbol),
    .take_estimate     (take_estimate),
    .decide_visit      (decide_visit),
    .decide_correction (decide_correction),
    .decide_estimate   (decide_estimate),
    .decide_chip       (decide_chip),
    .decide_context    (decide_context),
    .decide_bank       (decide_bank),
    .interval_active   (interval_active),
    .clear_bank        (clear_bank),
    .clear_bank_index  (clear_bank_index),
    .interval_chip     (interval_chip),
    .interval_parity   (interval_parity),
    .interval_alpha    (interval_alpha),
    .sum_load          (sum_load),
    .sum_bank          (sum_bank),
    .sum_chip          (sum_chip)
  );

  // bist and sweep
  logic bist_en;
  logic bist_a_enable;
  logic bist_a_write;
  logic bist_a_read;
  logic [7:0] bist_a_address;
  logic [31:0] bist_a_data;
  logic bist_b_enable;
  logic [7:0] bist_b_address;
  logic [31:0] bist_b_data;
  logic [7:0] sweep_address;
  logic context_busy;
  logic chip_busy;
  logic [31:0] macro_read_data [5];

  rgn_path_bist u_bist (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .bist_start     (bist_start_q),
    .idle           (!interval_active && !context_busy && !chip_busy),
    .read_data      (macro_read_data),
    .bist_en        (bist_en),
    .port_a_enable  (bist_a_enable),
    .port_a_write   (bist_a_write),
    .port_a_read    (bist_a_read),
    .port_a_address (bist_a_address),
    .port_a_data    (bist_a_data),
    .port_b_enable  (bist_b_enable),
    .port_b_address (bist_b_address),
    .port_b_data    (bist_b_data),
    .sweep_active   (sweep_active),
    .sweep_address  (sweep_address),
    .running        (partition_running),
    .running_next   (partition_running_next),
    .run_ready      (run_ready),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // context state pipeline
  logic phase_read_enable;
  logic [7:0] phase_read_address;
  logic [31:0] phase_read_data;
  logic phase_write_enable;
  logic [7:0] phase_write_address;
  logic [31:0] phase_write_data;
  logic previous_read_enable;
  logic [7:0] previous_read_address;
  logic [31:0] previous_read_data;
  logic previous_write_enable;
  logic [7:0] previous_write_address;
  logic [31:0] previous_write_data;
  logic current_read_enable;
  logic [7:0] current_read_address;
  logic [31:0] current_read_data;
  logic current_write_enable;
  logic [7:0] current_write_address;
  logic [31:0] current_write_data;
  logic visit_enabled;
  logic [9:0] visit_phase;
  logic [23:0] visit_previous;
  logic [23:0] visit_current;
  logic visit_parity_match;
  logic [6:0] visit_half_delay;
  logic [3:0] visit_user;
  logic [23:0] weight;
  logic weight_valid;
  logic weight_bank;
  logic [1:0] weight_lane;

  rgn_path_context u_context (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .decide_visit           (decide_visit),
    .decide_correction      (decide_correction),
    .decide_estimate        (decide_estimate),
    .decide_context         (decide_context),
    .decide_bank            (decide_bank),
    .take_symbol            (take_symbol),
    .symbol                 (symbol_head[47:0]),
    .take_estimate          (take_estimate),
    .estimate               (estimate_head[41:0]),
    .interval_parity        (interval_parity),
    .shift_phase            (cfg_kp_q),
    .shift_frequency        (cfg_ki_q),
    .sweep_active           (sweep_active),
    .sweep_address          (sweep_address),
    .weight                 (weight),
    .phase_read_enable      (phase_read_enable),
    .phase_read_address     (phase_read_address),
    .phase_read_data        (phase_read_data),
    .phase_write_enable     (phase_write_enable),
    .phase_write_address    (phase_write_address),
    .phase_write_data       (phase_write_data),
    .previous_read_enable   (previous_read_enable),
    .previous_read_address  (previous_read_address),
    .previous_read_data     (previous_read_data[31:6]),
    .previous_write_enable  (previous_write_enable),
    .previous_write_address (previous_write_address),
    .previous_write_data    (previous_write_data),
    .current_read_enable    (current_read_enable),
    .current_read_address   (current_read_address),
    .current_read_data      (current_read_data),
    .current_write_enable   (current_write_enable),
    .current_write_address  (current_write_address),
    .current_write_data     (current_write_data),
    .visit_enabled          (visit_enabled),
    .visit_phase            (visit_phase),
    .visit_previous         (visit_previous),
    .visit_current          (visit_current),
    .visit_parity_match     (visit_parity_match),
    .visit_half_delay       (visit_half_delay),
    .visit_user             (visit_user),
    .weight_valid           (weight_valid),
    .weight_bank            (weight_bank),
    .weight_lane            (weight_lane),
    .busy                   (context_busy)
  );

  rgn_path_visit u_visit (
    .clk          (core_clk),
    .phase        (visit_phase),
    .previous     (visit_previous),
    .current      (visit_current),
    .parity_match (visit_parity_match),
    .alpha        (interval_alpha),
    .weight       (weight)
  );

  // chip buffer access
  logic even_read_enable;
  logic [7:0] even_read_address;
  logic [31:0] even_read_data;
  logic odd_read_enable;
  logic [7:0] odd_read_address;
  logic [31:0] odd_read_data;
  logic even_write_enable;
  logic odd_write_enable;
  logic [7:0] even_write_address;
  logic [7:0] odd_write_address;
  logic [31:0] chip_write_data;
  logic [31:0] even_write_mask;
  logic [31:0] odd_write_mask;
  logic [23:0] chips;

  rgn_path_chip u_chip (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .take_chip          (take_chip),
    .decide_chip        (decide_chip),
    .beat               (chip_head),
    .visit_enabled      (visit_enabled),
    .visit_user         (visit_user),
    .visit_half_delay   (visit_half_delay),
    .interval_chip      (interval_chip),
    .sweep_active       (sweep_active),
    .sweep_address      (sweep_address),
    .even_read_enable   (even_read_enable),
    .even_read_address  (even_read_address),
    .even_read_data     (even_read_data),
    .odd_read_enable    (odd_read_enable),
    .odd_read_address   (odd_read_address),
    .odd_read_data      (odd_read_data),
    .even_write_enable  (even_write_enable),
    .odd_write_enable   (odd_write_enable),
    .even_write_address (even_write_address),
    .odd_write_address  (odd_write_address),
    .write_data         (chip_write_data),
    .even_write_mask    (even_write_mask),
    .odd_write_mask     (odd_write_mask),
    .chips              (chips),
    .busy               (chip_busy)
  );

  // sums
  rgn_path_accumulator u_accumulator (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .weight           (weight),
    .weight_valid     (weight_valid),
    .weight_bank      (weight_bank),
    .weight_lane      (weight_lane),
    .chips            (chips),
    .clear_bank       (clear_bank),
    .clear_bank_index (clear_bank_index),
    .sum_load         (sum_load),
    .sum_bank         (sum_bank),
    .sum_chip         (sum_chip),
    .sum_valid        (sum_valid),
    .sum_data         (sum_data)
  );

  // the macros' reset, buffered at the pin on a branch of its own
  logic macro_rst_n;

  (* dont_touch = "true" *) sg13g2_buf_8 u_macro_reset (
    .A (core_rst_n),
    .X (macro_rst_n)
  );

  // context and chip macros
  rgn_sram_2p u_ctx_phase (
    .clk          (core_clk),
    .rst_n        (macro_rst_n),
    .test_mode    (test_mode),
    .read_enable  (phase_read_enable),
    .read_addr    (phase_read_address),
    .read_data    (phase_read_data),
    .write_enable (phase_write_enable),
    .write_addr   (phase_write_address),
    .write_data   (phase_write_data),
    .write_mask   (32'hffff_ffff),
    .bist_en      (bist_en),
    .bist_a_men   (bist_a_enable),
    .bist_a_wen   (bist_a_write),
    .bist_a_ren   (bist_a_read),
    .bist_a_addr  (bist_a_address),
    .bist_a_data  (bist_a_data),
    .bist_b_men   (bist_b_enable),
    .bist_b_wen   (bist_b_enable),
    .bist_b_addr  (bist_b_address),
    .bist_b_data  (bist_b_data)
  );

  rgn_sram_2p u_ctx_est_prev (
    .clk          (core_clk),
    .rst_n        (macro_rst_n),
    .test_mode    (test_mode),
    .read_enable  (previous_read_enable),
    .read_addr    (previous_read_address),
    .read_data    (previous_read_data),
    .write_enable (previous_write_enable),
    .write_addr   (previous_write_address),
    .write_data   (previous_write_data),
    .write_mask   (32'hffff_ffff),
    .bist_en      (bist_en),
    .bist_a_men   (bist_a_enable),
    .bist_a_wen   (bist_a_write),
    .bist_a_ren   (bist_a_read),
    .bist_a_addr  (bist_a_address),
    .bist_a_data  (bist_a_data),
    .bist_b_men   (bist_b_enable),
    .bist_b_wen   (bist_b_enable),
    .bist_b_addr  (bist_b_address),
    .bist_b_data  (bist_b_data)
  );

  rgn_sram_2p u_ctx_est_curr (
    .clk          (core_clk),
    .rst_n        (macro_rst_n),
    .test_mode    (test_mode),
    .read_enable  (current_read_enable),
    .read_addr    (current_read_address),
    .read_data    (current_read_data),
    .write_enable (current_write_enable),
    .write_addr   (current_write_address),
    .write_data   (current_write_data),
    .write_mask   (32'hffff_ffff),
    .bist_en      (bist_en),
    .bist_a_men   (bist_a_enable),
    .bist_a_wen   (bist_a_write),
    .bist_a_ren   (bist_a_read),
    .bist_a_addr  (bist_a_address),
    .bist_a_data  (bist_a_data),
    .bist_b_men   (bist_b_enable),
    .bist_b_wen   (bist_b_enable),
    .bist_b_addr  (bist_b_address),
    .bist_b_data  (bist_b_data)
  );

  rgn_sram_2p u_chip_even (
    .clk          (core_clk),
    .rst_n        (macro_rst_n),
    .test_mode    (test_mode),
    .read_enable  (even_read_enable),
    .read_addr    (even_read_address),
    .read_data    (even_read_data),
    .write_enable (even_write_enable),
    .write_addr   (even_write_address),
    .write_data   (chip_write_data),
    .write_mask   (even_write_mask),
    .bist_en      (bist_en),
    .bist_a_men   (bist_a_enable),
    .bist_a_wen   (bist_a_write),
    .bist_a_ren   (bist_a_read),
    .bist_a_addr  (bist_a_address),
    .bist_a_data  (bist_a_data),
    .bist_b_men   (bist_b_enable),
    .bist_b_wen   (bist_b_enable),
    .bist_b_addr  (bist_b_address),
    .bist_b_data  (bist_b_data)
  );

  rgn_sram_2p u_chip_odd (
    .clk          (core_clk),
    .rst_n        (macro_rst_n),
    .test_mode    (test_mode),
    .read_enable  (odd_read_enable),
    .read_addr    (odd_read_address),
    .read_data    (odd_read_data),
    .write_enable (odd_write_enable),
    .write_addr   (odd_write_address),
    .write_data   (chip_write_data),
    .write_mask   (odd_write_mask),
    .bist_en      (bist_en),
    .bist_a_men   (bist_a_enable),
    .bist_a_wen   (bist_a_write),
    .bist_a_ren   (bist_a_read),
    .bist_a_addr  (bist_a_address),
    .bist_a_data  (bist_a_data),
    .bist_b_men   (bist_b_enable),
    .bist_b_wen   (bist_b_enable),
    .bist_b_addr  (bist_b_address),
    .bist_b_data  (bist_b_data)
  );

  assign macro_read_data[0] = phase_read_data;
  assign macro_read_data[1] = previous_read_data;
  assign macro_read_data[2] = current_read_data;
  assign macro_read_data[3] = even_read_data;
  assign macro_read_data[4] = odd_read_data;

endmodule
