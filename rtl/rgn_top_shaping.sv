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
  logic               top_negative;
  logic signed [10:0] spill_weight;
  logic               spill_floor;
  logic               sum_valid;
  logic               sum_first;
  logic               sum_last;
  logic               resolve_low;
  logic               resolve_high;

  logic               near_clk;
  logic               ring_clk;
  logic               sum_clk;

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

  // weight of the pre-add carry, with the +1 of a negative top Booth row
  assign top_negative = coefficient[10] && !coefficient[9];

  always_ff @(posedge clk) begin
    spill_weight <= coefficient + 11'(top_negative);
    spill_floor <= top_negative;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      resolve_low <= 1'b0;
      resolve_high <= 1'b0;
    end else begin
      sum_valid <= mac_valid;
      sum_first <= step == 4'd1;
      sum_last <= center;
      resolve_low <= sum_valid && sum_last;
      resolve_high <= resolve_low;
    end
  end

  // the carry-save sums hold from the last tap until they are resolved
  rgn_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  for (genvar c = 0; c < 4; c++) begin : g_channel
    rgn_top_shaping_channel u_channel (
      .clk            (clk),
      .rst_n          (rst_n),
      .near_clk       (near_clk),
      .ring_clk       (ring_clk),
      .sum_clk        (sum_clk),
      .shift          (shift),
      .sample         (sample[c]),
      .first_turn     (step == 4'd1),
      .coefficient    (coefficient),
      .spill_weight   (spill_weight),
      .spill_floor    (spill_floor),
      .sum_first      (sum_first),
      .resolve_low    (resolve_low),
      .resolve_high   (resolve_high),
      .result         (result[c])
    );
  end

endmodule
