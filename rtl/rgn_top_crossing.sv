module rgn_top_crossing
  import rgn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fabric_rst_n,
  input  logic        config_request,
  input  logic [20:0] config_hold,
  output logic        config_ack,
  input  logic        bist_request,
  output logic        bist_ack,
  input  logic        bist_done_ack,
  output logic        bist_done_clear,

  output logic        cfg_enable,
  output logic [9:0]  cfg_delay,
  output logic [4:0]  cfg_kp,
  output logic [4:0]  cfg_ki,
  output logic        cfg_loaded,
  output logic        bist_begin
);

  logic fabric_running;
  logic config_request_sync;
  logic bist_request_sync;
  logic config_take;
  logic config_clk;

  rgn_sync #(
    .WIDTH (4)
  ) u_fabric_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({fabric_rst_n, config_request, bist_request, bist_done_ack}),
    .q     ({fabric_running, config_request_sync, bist_request_sync, bist_done_clear})
  );

  // configuration, taken as one set
  assign config_take = fabric_running && config_request_sync && !config_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
    end else if (!fabric_running || !config_request_sync) begin
      config_ack <= 1'b0;
    end else if (config_take) begin
      config_ack <= 1'b1;
    end
  end

  // settings, loaded once a transfer
  rgn_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_delay <= '0;
      cfg_kp <= 5'(KP_RESET);
      cfg_ki <= 5'(KI_RESET);
      cfg_loaded <= 1'b0;
    end else if (config_take) begin
      {cfg_enable, cfg_delay, cfg_kp, cfg_ki} <= config_hold;
      cfg_loaded <= 1'b1;
    end
  end

  // BIST start request
  assign bist_begin = fabric_running && bist_request_sync && !bist_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_ack <= 1'b0;
    end else if (!fabric_running || !bist_request_sync) begin
      bist_ack <= 1'b0;
    end else if (bist_begin) begin
      bist_ack <= 1'b1;
    end
  end

endmodule
