module rgn_top_shaping (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               shift,
  input  logic signed [17:0] sample [4],
  output logic signed [15:0] result [4]
);

  localparam logic [4:0] LAST_STEP = 5'd16;

  logic [4:0]         step;
  logic               read;
  logic               center;
  logic               rotate;
  logic signed [10:0] coefficient;
  logic [5:0]         term_a;
  logic [5:0]         term_b;
  logic signed [10:0] spill_weight;
  logic               sum_valid;
  logic               sum_first;
  logic               sum_last;
  logic               resolve_low;
  logic               resolve_high;
  logic               result_load;

  logic               near_clk;
  logic               ring_clk;
  logic               pair_clk;
  logic               sum_clk;
  logic               result_clk;

  // one or two signed digits of a tap per step, the centre tap last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (shift) begin
      step <= 5'd1;
    end else if (step == LAST_STEP) begin
      step <= '0;
    end else if (step != 5'd0) begin
      step <= step + 5'd1;
    end
  end

  rgn_rrc_coefficients u_coefficients (
    .step        (step),
    .read        (read),
    .coefficient (coefficient),
    .term_a      (term_a),
    .term_b      (term_b)
  );

  assign center = step == LAST_STEP;
  assign rotate = read && !center;

  // delay line rings, each turned 12 times a sample, and the pair registers,
  // which hold for the second step of a tap; the ring and result gates also
  // open during reset, so that a reset held low from power-up, which has no
  // falling edge, still clears the delay line in simulation
  rgn_clock_gate u_near_gate (
    .clk         (clk),
    .enable      (rotate || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (near_clk)
  );

  rgn_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (rotate || shift || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  rgn_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  // pre-add carry weight and control, shared by the channels
  always_ff @(posedge clk) begin
    spill_weight <= coefficient;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      resolve_low <= 1'b0;
      resolve_high <= 1'b0;
    end else begin
      sum_valid <= step != 5'd0;
      sum_first <= step == 5'd1;
      sum_last <= center;
      resolve_low <= sum_valid && sum_last;
      resolve_high <= resolve_low;
    end
  end

  // the carry-save sums hold from the last step until they are resolved
  rgn_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  assign result_load = resolve_high || !rst_n;

  rgn_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  for (genvar c = 0; c < 4; c++) begin : g_channel
    rgn_top_shaping_channel u_channel (
      .clk          (clk),
      .rst_n        (rst_n),
      .near_clk     (near_clk),
      .ring_clk     (ring_clk),
      .pair_clk     (pair_clk),
      .sum_clk      (sum_clk),
      .result_clk   (result_clk),
      .shift        (shift),
      .sample       (sample[c]),
      .first_turn   (step == 5'd1),
      .term_a       (term_a),
      .term_b       (term_b),
      .spill_weight (spill_weight),
      .sum_first    (sum_first),
      .resolve_low  (resolve_low),
      .result_load  (result_load),
      .result       (result[c])
    );
  end

endmodule
