module rgn_top_shaping_channel (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               near_clk,
  input  logic               ring_clk,
  input  logic               shift,
  input  logic signed [17:0] sample,
  input  logic               center,
  input  logic signed [10:0] tap_weight,
  input  logic               product_valid,
  input  logic               product_first,
  input  logic               accumulator_done,
  output logic signed [15:0] result
);

  // The delay line is two rings read at their heads. The near ring holds the
  // 13 newest samples, newest first, and ends each sample with the centre tap
  // at its head. The far ring holds the 12 oldest, oldest first.
  logic signed [17:0] head;
  logic signed [17:0] near [1:12];
  logic signed [17:0] far [12];

  logic signed [18:0] pair_sum;
  logic signed [29:0] product;
  logic signed [29:0] accumulator;
  logic signed [29:0] rounded;

  // near ring, the new sample replaces the centre tap at the head
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= shift ? sample : near[1];
    end
  end

  always_ff @(posedge near_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int x = 1; x < 13; x++) begin
        near[x] <= '0;
      end
    end else begin
      for (int x = 1; x < 12; x++) begin
        near[x] <= near[x+1];
      end
      near[12] <= head;
    end
  end

  // far ring, the old centre tap replaces the oldest as it leaves the head
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int x = 0; x < 12; x++) begin
        far[x] <= '0;
      end
    end else begin
      for (int x = 0; x < 11; x++) begin
        far[x] <= far[x+1];
      end
      far[11] <= shift ? head : far[0];
    end
  end

  // pre-add and multiply
  always_ff @(posedge clk) begin
    pair_sum <= 19'(head) + (center ? 19'sd0 : 19'(far[0]));
    product <= 30'(pair_sum) * 30'(tap_weight);
  end

  // accumulate and round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      result <= '0;
    end else begin
      if (product_valid) begin
        accumulator <= (product_first ? 30'sd0 : accumulator) + product;
      end
      if (accumulator_done) begin
        result <= 16'(rounded >>> 13);
      end
    end
  end

  assign rounded = accumulator + 30'sd4096;

endmodule
