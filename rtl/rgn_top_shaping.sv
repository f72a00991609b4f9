module rgn_top_shaping (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               shift,
  input  logic signed [17:0] sample [4],
  output logic signed [15:0] result [4]
);

  logic [3:0]         step;
  logic               rotate;
  logic               center;
  logic               mac_valid;
  logic [3:0]         tap;
  logic signed [10:0] coefficient;
  logic signed [10:0] tap_weight;
  logic               sum_valid;
  logic               sum_first;
  logic               sum_last;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               accumulator_done;

  logic               near_clk;
  logic               ring_clk;

  // one pair per step, the centre tap last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (shift) begin
      step <= 4'd1;
    end else if (step == 4'd13) begin
      step <= '0;
    end else if (step != 4'd0) begin
      step <= step + 4'd1;
    end
  end

  assign mac_valid = step != 4'd0;
  assign center = step == 4'd13;
  assign rotate = mac_valid && !center;
  assign tap = center ? 4'd0 : 4'd13 - step;

  // delay line rings, each turned 12 times a sample
  rgn_clock_gate u_near_gate (
    .clk         (clk),
    .enable      (rotate),
    .test_enable (scan_en),
    .gated_clk   (near_clk)
  );

  rgn_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (rotate || shift),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  // coefficient and control pipeline, shared by the channels
  rgn_rrc_coefficients u_coefficients (
    .tap         (tap),
    .coefficient (coefficient)
  );

  always_ff @(posedge clk) begin
    tap_weight <= coefficient;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      accumulator_done <= 1'b0;
    end else begin
      sum_valid <= mac_valid;
      sum_first <= step == 4'd1;
      sum_last <= center;
      product_valid <= sum_valid;
      product_first <= sum_first;
      product_last <= sum_last;
      accumulator_done <= product_valid && product_last;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_channel
    rgn_top_shaping_channel u_channel (
      .clk              (clk),
      .rst_n            (rst_n),
      .near_clk         (near_clk),
      .ring_clk         (ring_clk),
      .shift            (shift),
      .sample           (sample[c]),
      .center           (center),
      .tap_weight       (tap_weight),
      .product_valid    (product_valid),
      .product_first    (product_first),
      .accumulator_done (accumulator_done),
      .result           (result[c])
    );
  end

endmodule
