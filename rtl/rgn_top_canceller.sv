module rgn_top_canceller (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               delayed_valid,
  input  logic [31:0]        delayed_data,
  input  logic signed [15:0] regenerated [4],
  output logic               ant_out_valid,
  output logic [31:0]        ant_out_data
);

  logic        difference_valid;
  logic        output_clk;
  logic [31:0] saturated;

  // A shaped value outside 9 bits saturates the output whatever the sample,
  // so only a 10-bit difference is formed.
  function automatic logic [7:0] cancel(
    input logic signed [7:0]  sample,
    input logic signed [15:0] shaped
  );
    logic signed [9:0] difference;
    if (shaped[15:8] != '0 && shaped[15:8] != '1) begin
      return shaped[15] ? 8'h7f : 8'h80;
    end
    difference = 10'(sample) - 10'(signed'(shaped[8:0]));
    if (difference > 10'sd127) begin
      return 8'h7f;
    end
    if (difference < -10'sd128) begin
      return 8'h80;
    end
    return difference[7:0];
  endfunction

  // The antenna sample and the shaped value both hold for 20 cycles, so the
  // output is formed in the second cycle without a difference register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      ant_out_valid <= 1'b0;
    end else begin
      difference_valid <= delayed_valid;
      ant_out_valid <= difference_valid;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      saturated[8*c +: 8] = cancel(delayed_data[8*c +: 8], regenerated[c]);
    end
  end

  // output registers
  rgn_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (difference_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      ant_out_data <= '0;
    end else begin
      ant_out_data <= saturated;
    end
  end

endmodule
