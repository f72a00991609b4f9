module proof_partition_time (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_valid,
  input  logic         sample_slot_start,
  input  logic         sample_slot_parity,
  input  logic         timebase_enable,
  input  logic         cfg_loaded,
  input  logic [9:0]   cfg_delay,
  input  logic         bist_active,
  input  logic [3:0]   run_ready,
  input  logic         chip_valid,
  output logic         chip_ready,
  input  logic [39:0]  chip_data,
  input  logic         sym_valid,
  output logic         sym_ready,
  input  logic [63:0]  sym_data,
  input  logic         est_valid,
  output logic         est_ready,
  input  logic [63:0]  est_data,
  output logic         sum_valid,
  output logic [127:0] sum_data,
  input  logic         cfg_enable,
  input  logic [4:0]   cfg_kp,
  input  logic [4:0]   cfg_ki,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [4:0]   bist_fail,
  output logic         path_ready,
  input  logic         test_mode
);

  // The partition's time inputs come from the top's timebase, as in rgn_top, so
  // time_start is a one-cycle pulse and time_chip changes only at a start. Every
  // other input stays free.
  logic        time_start;
  logic [11:0] time_chip;
  logic        time_parity;

  rgn_top_timebase u_timebase (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .sample_valid       (sample_valid),
    .sample_slot_start  (sample_slot_start),
    .sample_slot_parity (sample_slot_parity),
    .cfg_enable         (timebase_enable),
    .cfg_loaded         (cfg_loaded),
    .cfg_delay          (cfg_delay),
    .bist_active        (bist_active),
    .run_ready          (run_ready),
    .locked             (),
    .locked_next        (),
    .delay              (),
    .interval_start     (),
    .time_start         (time_start),
    .time_chip          (time_chip),
    .time_parity        (time_parity)
  );

  rgn_path u_path (
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .chip_valid  (chip_valid),
    .chip_ready  (chip_ready),
    .chip_data   (chip_data),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_data    (sym_data),
    .est_valid   (est_valid),
    .est_ready   (est_ready),
    .est_data    (est_data),
    .sum_valid   (sum_valid),
    .sum_data    (sum_data),
    .time_start  (time_start),
    .time_chip   (time_chip),
    .time_parity (time_parity),
    .cfg_enable  (cfg_enable),
    .cfg_kp      (cfg_kp),
    .cfg_ki      (cfg_ki),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .run_ready   (path_ready),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (3'b000),
    .scan_out    ()
  );

endmodule
