module rgn_top_shaping_channel (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               shift,
  input  logic signed [17:0] sample,
  input  logic               rotate,
  input  logic               center,
  input  logic               mac_valid,
  input  logic               mac_first,
  input  logic               mac_last,
  input  logic signed [10:0] coefficient,
  output logic signed [15:0] result
);

  // taps newest first in near[], oldest first in far[], so a rotation of both
  // halves presents one symmetric pair per cycle at index 0
  logic signed [17:0] near [12];
  logic signed [17:0] far [12];
  logic signed [17:0] middle;

  logic signed [18:0] pair_sum;
  logic signed [10:0] tap_weight;
  logic               sum_valid;
  logic               sum_first;
  logic               sum_last;
  logic signed [29:0] product;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [29:0] accumulator;
  logic               accumulator_done;
  logic signed [29:0] rounded;

  // delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int x = 0; x < 12; x++) begin
        near[x] <= '0;
        far[x] <= '0;
      end
      middle <= '0;
    end else if (shift) begin
      near[0] <= sample;
      for (int x = 1; x < 12; x++) begin
        near[x] <= near[x-1];
      end
      middle <= near[11];
      far[11] <= middle;
      for (int x = 0; x < 11; x++) begin
        far[x] <= far[x+1];
      end
    end else if (rotate) begin
      for (int x = 0; x < 11; x++) begin
        near[x] <= near[x+1];
        far[x] <= far[x+1];
      end
      near[11] <= near[0];
      far[11] <= far[0];
    end
  end

  // pre-add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= mac_valid;
      sum_first <= mac_first;
      sum_last <= mac_last;
    end
  end

  always_ff @(posedge clk) begin
    if (center) begin
      pair_sum <= 19'(middle);
    end else begin
      pair_sum <= 19'(near[0]) + 19'(far[0]);
    end
    tap_weight <= coefficient;
  end

  // multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= sum_valid;
      product_first <= sum_first;
      product_last <= sum_last;
    end
  end

  always_ff @(posedge clk) begin
    product <= 30'(pair_sum) * 30'(tap_weight);
  end

  // accumulate and round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      accumulator_done <= 1'b0;
      result <= '0;
    end else begin
      if (product_valid) begin
        accumulator <= product_first ? product : accumulator + product;
      end
      accumulator_done <= product_valid && product_last;
      if (accumulator_done) begin
        result <= 16'(rounded >>> 13);
      end
    end
  end

  assign rounded = accumulator + 30'sd4096;

endmodule
