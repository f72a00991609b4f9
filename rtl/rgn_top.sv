module rgn_top (
  input  logic         ant_in_valid,
  input  logic [31:0]  ant_in_data,
  input  logic         ant_in_slot_start,
  input  logic         ant_in_slot_parity,
  output logic         ant_out_valid,
  output logic [31:0]  ant_out_data,

  input  logic         chip_valid,
  output logic         chip_ready,
  input  logic [39:0]  chip_data,
  input  logic         sym_valid,
  output logic         sym_ready,
  input  logic [63:0]  sym_data,
  input  logic         est_valid,
  output logic         est_ready,
  input  logic [63:0]  est_data,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         test_clk
);

  logic         core_clock;
  logic         core_reset_n;
  logic         fabric_clock;
  logic         fabric_reset_n;

  logic         config_request;
  logic [20:0]  config_hold;
  logic         config_ack;
  logic         bist_request;
  logic         bist_ack;
  logic         bist_done_ack;
  logic         bist_done_clear;
  logic         config_enable;
  logic [9:0]   config_delay;
  logic [4:0]   config_kp;
  logic [4:0]   config_ki;
  logic         config_loaded;
  logic         bist_begin;

  logic         sample_valid;
  logic         sample_slot_start;
  logic         sample_slot_parity;
  logic [9:0]   sample_index;
  logic         locked;
  logic         locked_next;
  logic [9:0]   delay;
  logic         interval_start;
  logic         time_start;
  logic [11:0]  time_chip;
  logic         time_parity;

  logic [3:0]   chip_path_valid;
  logic [3:0]   chip_path_ready;
  logic [39:0]  chip_path_data [4];
  logic [3:0]   sym_path_valid;
  logic [3:0]   sym_path_ready;
  logic [63:0]  sym_path_data [4];
  logic [3:0]   est_path_valid;
  logic [3:0]   est_path_ready;
  logic [63:0]  est_path_data [4];
  logic [3:0]   sum_valid;
  logic [127:0] sum_data [4];
  logic [3:0]   run_ready;
  logic [3:0]   path_done;
  logic [4:0]   path_fail [4];

  logic         bist_active;
  logic         bist_finish;
  logic         bist_done;
  logic [23:0]  bist_fail;
  logic         path_start;
  logic         bank_start;
  logic         bank_finished;
  logic [3:0]   bank_fail;

  logic signed [17:0] shaping_input [4];
  logic signed [15:0] regenerated [4];
  logic         delayed_valid;
  logic [31:0]  delayed_data;

  logic [3:0]   bank_read_enable;
  logic [3:0]   bank_write_enable;
  logic [7:0]   bank_addr;
  logic [31:0]  bank_write_data;
  logic [31:0]  bank_read_data [4];
  logic         bank_bist_en;
  logic         bank_bist_men;
  logic         bank_bist_wen;
  logic         bank_bist_ren;
  logic [7:0]   bank_bist_addr;
  logic [31:0]  bank_bist_data;

  // clocks and resets
  rgn_top_clocks u_clocks (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .core_clock     (core_clock),
    .core_reset_n   (core_reset_n),
    .fabric_clock   (fabric_clock),
    .fabric_reset_n (fabric_reset_n)
  );

  // registers and their crossing
  rgn_top_registers u_registers (
    .clk            (fabric_clock),
    .rst_n          (fabric_reset_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .core_rst_n     (core_rst_n),
    .config_request (config_request),
    .config_hold    (config_hold),
    .config_ack     (config_ack),
    .bist_request   (bist_request),
    .bist_ack       (bist_ack),
    .bist_done      (bist_done),
    .bist_done_ack  (bist_done_ack),
    .bist_fail      (bist_fail),
    .locked         (locked)
  );

  rgn_top_crossing u_crossing (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .fabric_rst_n   (fabric_rst_n),
    .config_request (config_request),
    .config_hold    (config_hold),
    .config_ack     (config_ack),
    .bist_request   (bist_request),
    .bist_ack       (bist_ack),
    .bist_done_ack  (bist_done_ack),
    .bist_done_clear (bist_done_clear),
    .cfg_enable     (config_enable),
    .cfg_delay      (config_delay),
    .cfg_kp         (config_kp),
    .cfg_ki         (config_ki),
    .cfg_loaded     (config_loaded),
    .bist_begin     (bist_begin)
  );

  // antenna samples and timebase
  rgn_top_antenna u_antenna (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .ant_in_valid       (ant_in_valid),
    .ant_in_data        (ant_in_data),
    .ant_in_slot_start  (ant_in_slot_start),
    .ant_in_slot_parity (ant_in_slot_parity),
    .bist_active        (bist_active),
    .fill_restart       (bist_finish),
    .delay              (delay),
    .sample_valid       (sample_valid),
    .sample_slot_start  (sample_slot_start),
    .sample_slot_parity (sample_slot_parity),
    .sample_index       (sample_index),
    .bank_read_enable   (bank_read_enable),
    .bank_write_enable  (bank_write_enable),
    .bank_addr          (bank_addr),
    .bank_write_data    (bank_write_data),
    .bank_read_data     (bank_read_data),
    .delayed_valid      (delayed_valid),
    .delayed_data       (delayed_data)
  );

  rgn_top_timebase u_timebase (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .sample_valid       (sample_valid),
    .sample_slot_start  (sample_slot_start),
    .sample_slot_parity (sample_slot_parity),
    .cfg_enable         (config_enable),
    .cfg_loaded         (config_loaded),
    .cfg_delay          (config_delay),
    .bist_active        (bist_active),
    .run_ready          (run_ready),
    .locked             (locked),
    .locked_next        (locked_next),
    .delay              (delay),
    .interval_start     (interval_start),
    .time_start         (time_start),
    .time_chip          (time_chip),
    .time_parity        (time_parity)
  );

  // stream splitters
  rgn_top_splitter #(
    .WIDTH      (40),
    .SELECT_LSB (38)
  ) u_chip_splitter (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .open_next  (locked_next),
    .port_valid (chip_valid),
    .port_ready (chip_ready),
    .port_data  (chip_data),
    .path_valid (chip_path_valid),
    .path_ready (chip_path_ready),
    .path_data  (chip_path_data)
  );

  rgn_top_splitter #(
    .WIDTH      (64),
    .SELECT_LSB (62)
  ) u_sym_splitter (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .open_next  (locked_next),
    .port_valid (sym_valid),
    .port_ready (sym_ready),
    .port_data  (sym_data),
    .path_valid (sym_path_valid),
    .path_ready (sym_path_ready),
    .path_data  (sym_path_data)
  );

  rgn_top_splitter #(
    .WIDTH      (64),
    .SELECT_LSB (62)
  ) u_est_splitter (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .open_next  (locked_next),
    .port_valid (est_valid),
    .port_ready (est_ready),
    .port_data  (est_data),
    .path_valid (est_path_valid),
    .path_ready (est_path_ready),
    .path_data  (est_path_data)
  );

  // path partitions
  rgn_path u_path0 (
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .chip_valid  (chip_path_valid[0]),
    .chip_ready  (chip_path_ready[0]),
    .chip_data   (chip_path_data[0]),
    .sym_valid   (sym_path_valid[0]),
    .sym_ready   (sym_path_ready[0]),
    .sym_data    (sym_path_data[0]),
    .est_valid   (est_path_valid[0]),
    .est_ready   (est_path_ready[0]),
    .est_data    (est_path_data[0]),
    .sum_valid   (sum_valid[0]),
    .sum_data    (sum_data[0]),
    .time_start  (time_start),
    .time_chip   (time_chip),
    .time_parity (time_parity),
    .cfg_enable  (locked),
    .cfg_kp      (config_kp),
    .cfg_ki      (config_ki),
    .bist_start  (path_start),
    .bist_done   (path_done[0]),
    .bist_fail   (path_fail[0]),
    .run_ready   (run_ready[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[6:4]),
    .scan_out    (scan_out[6:4])
  );

  rgn_path u_path1 (
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .chip_valid  (chip_path_valid[1]),
    .chip_ready  (chip_path_ready[1]),
    .chip_data   (chip_path_data[1]),
    .sym_valid   (sym_path_valid[1]),
    .sym_ready   (sym_path_ready[1]),
    .sym_data    (sym_path_data[1]),
    .est_valid   (est_path_valid[1]),
    .est_ready   (est_path_ready[1]),
    .est_data    (est_path_data[1]),
    .sum_valid   (sum_valid[1]),
    .sum_data    (sum_data[1]),
    .time_start  (time_start),
    .time_chip   (time_chip),
    .time_parity (time_parity),
    .cfg_enable  (locked),
    .cfg_kp      (config_kp),
    .cfg_ki      (config_ki),
    .bist_start  (path_start),
    .bist_done   (path_done[1]),
    .bist_fail   (path_fail[1]),
    .run_ready   (run_ready[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:7]),
    .scan_out    (scan_out[9:7])
  );

  rgn_path u_path2 (
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .chip_valid  (chip_path_valid[2]),
    .chip_ready  (chip_path_ready[2]),
    .chip_data   (chip_path_data[2]),
    .sym_valid   (sym_path_valid[2]),
    .sym_ready   (sym_path_ready[2]),
    .sym_data    (sym_path_data[2]),
    .est_valid   (est_path_valid[2]),
    .est_ready   (est_path_ready[2]),
    .est_data    (est_path_data[2]),
    .sum_valid   (sum_valid[2]),
    .sum_data    (sum_data[2]),
    .time_start  (time_start),
    .time_chip   (time_chip),
    .time_parity (time_parity),
    .cfg_enable  (locked),
    .cfg_kp      (config_kp),
    .cfg_ki      (config_ki),
    .bist_start  (path_start),
    .bist_done   (path_done[2]),
    .bist_fail   (path_fail[2]),
    .run_ready   (run_ready[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[12:10]),
    .scan_out    (scan_out[12:10])
  );

  rgn_path u_path3 (
    .core_clk    (core_clock),
    .core_rst_n  (core_reset_n),
    .chip_valid  (chip_path_valid[3]),
    .chip_ready  (chip_path_ready[3]),
    .chip_data   (chip_path_data[3]),
    .sym_valid   (sym_path_valid[3]),
    .sym_ready   (sym_path_ready[3]),
    .sym_data    (sym_path_data[3]),
    .est_valid   (est_path_valid[3]),
    .est_ready   (est_path_ready[3]),
    .est_data    (est_path_data[3]),
    .sum_valid   (sum_valid[3]),
    .sum_data    (sum_data[3]),
    .time_start  (time_start),
    .time_chip   (time_chip),
    .time_parity (time_parity),
    .cfg_enable  (locked),
    .cfg_kp      (config_kp),
    .cfg_ki      (config_ki),
    .bist_start  (path_start),
    .bist_done   (path_done[3]),
    .bist_fail   (path_fail[3]),
    .run_ready   (run_ready[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:13]),
    .scan_out    (scan_out[15:13])
  );

  // top chains are stitched after the floorplan
  assign scan_out[3:0] = '0;

  // combiner, shaping and canceller
  rgn_top_combiner u_combiner (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .clear          (bist_finish),
    .sum_valid      (sum_valid),
    .sum_data       (sum_data),
    .interval_start (interval_start),
    .sample_index   (sample_index),
    .lookup         (sample_valid),
    .lookup_value   (shaping_input)
  );

  rgn_top_shaping u_shaping (
    .clk     (core_clock),
    .rst_n   (core_reset_n),
    .scan_en (scan_en),
    .shift   (sample_valid),
    .sample  (shaping_input),
    .result  (regenerated)
  );

  rgn_top_canceller u_canceller (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .delayed_valid (delayed_valid),
    .delayed_data  (delayed_data),
    .regenerated   (regenerated),
    .ant_out_valid (ant_out_valid),
    .ant_out_data  (ant_out_data)
  );

  // BIST
  rgn_top_bist u_bist (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .begin_run     (bist_begin),
    .done_clear    (bist_done_clear),
    .path_done     (path_done),
    .path_fail     (path_fail),
    .path_start    (path_start),
    .bank_start    (bank_start),
    .bank_finished (bank_finished),
    .bank_fail     (bank_fail),
    .active        (bist_active),
    .finish        (bist_finish),
    .done          (bist_done),
    .fail_hold     (bist_fail)
  );

  rgn_top_march u_march (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .start     (bank_start),
    .bist_en   (bank_bist_en),
    .bist_men  (bank_bist_men),
    .bist_wen  (bank_bist_wen),
    .bist_ren  (bank_bist_ren),
    .bist_addr (bank_bist_addr),
    .bist_data (bank_bist_data),
    .read_data (bank_read_data),
    .finished  (bank_finished),
    .fail      (bank_fail)
  );

  // antenna buffer banks
  rgn_sram_1p u_ant_bank0 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .read_enable  (bank_read_enable[0]),
    .write_enable (bank_write_enable[0]),
    .addr         (bank_addr),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[0]),
    .bist_en      (bank_bist_en),
    .bist_men     (bank_bist_men),
    .bist_wen     (bank_bist_wen),
    .bist_ren     (bank_bist_ren),
    .bist_addr    (bank_bist_addr),
    .bist_data    (bank_bist_data)
  );

  rgn_sram_1p u_ant_bank1 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .read_enable  (bank_read_enable[1]),
    .write_enable (bank_write_enable[1]),
    .addr         (bank_addr),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[1]),
    .bist_en      (bank_bist_en),
    .bist_men     (bank_bist_men),
    .bist_wen     (bank_bist_wen),
    .bist_ren     (bank_bist_ren),
    .bist_addr    (bank_bist_addr),
    .bist_data    (bank_bist_data)
  );

  rgn_sram_1p u_ant_bank2 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .read_enable  (bank_read_enable[2]),
    .write_enable (bank_write_enable[2]),
    .addr         (bank_addr),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[2]),
    .bist_en      (bank_bist_en),
    .bist_men     (bank_bist_men),
    .bist_wen     (bank_bist_wen),
    .bist_ren     (bank_bist_ren),
    .bist_addr    (bank_bist_addr),
    .bist_data    (bank_bist_data)
  );

  rgn_sram_1p u_ant_bank3 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .read_enable  (bank_read_enable[3]),
    .write_enable (bank_write_enable[3]),
    .addr         (bank_addr),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[3]),
    .bist_en      (bank_bist_en),
    .bist_men     (bank_bist_men),
    .bist_wen     (bank_bist_wen),
    .bist_ren     (bank_bist_ren),
    .bist_addr    (bank_bist_addr),
    .bist_data    (bank_bist_data)
  );

endmodule
