module rgn_top_shaping (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               shift,
  input  logic signed [17:0] sample [4],
  output logic signed [15:0] result [4]
);

  logic [3:0]         step;
  logic [3:0]         tap;
  logic               rotate;
  logic               center;
  logic               mac_valid;
  logic signed [10:0] coefficient;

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
  assign rotate = mac_valid && step != 4'd13;
  assign center = step == 4'd13;
  assign tap = center ? 4'd0 : 4'd13 - step;

  rgn_rrc_coefficients u_coefficients (
    .tap         (tap),
    .coefficient (coefficient)
  );

  for (genvar c = 0; c < 4; c++) begin : g_channel
    rgn_top_shaping_channel u_channel (
      .clk         (clk),
      .rst_n       (rst_n),
      .shift       (shift),
      .sample      (sample[c]),
      .rotate      (rotate),
      .center      (center),
      .mac_valid   (mac_valid),
      .mac_first   (step == 4'd1),
      .mac_last    (center),
      .coefficient (coefficient),
      .result      (result[c])
    );
  end

endmodule
