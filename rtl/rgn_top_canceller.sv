module rgn_top_canceller (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               delayed_valid,
  input  logic [31:0]        delayed_data,
  input  logic signed [15:0] regenerated [4],
  output logic               ant_out_valid,
  output logic [31:0]        ant_out_data
);

  logic               difference_valid;
  logic signed [16:0] difference [4];
  logic [31:0]        saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= delayed_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      difference[c] <= 17'(signed'(delayed_data[8*c +: 8])) - 17'(regenerated[c]);
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (difference[c] > 17'sd127) begin
        saturated[8*c +: 8] = 8'h7f;
      end else if (difference[c] < -17'sd128) begin
        saturated[8*c +: 8] = 8'h80;
      end else begin
        saturated[8*c +: 8] = difference[c][7:0];
      end
    end
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ant_out_valid <= 1'b0;
      ant_out_data <= '0;
    end else begin
      ant_out_valid <= difference_valid;
      ant_out_data <= saturated;
    end
  end

endmodule
