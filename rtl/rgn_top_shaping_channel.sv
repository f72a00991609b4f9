module rgn_top_shaping_channel (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               near_clk,
  input  logic               ring_clk,
  input  logic               sum_clk,
  input  logic               shift,
  input  logic signed [17:0] sample,
  input  logic               center,
  input  logic [5:0]         digit_one,
  input  logic [5:0]         digit_two,
  input  logic [5:0]         digit_negative,
  input  logic               sum_first,
  input  logic               resolve_low,
  input  logic               resolve_high,
  output logic signed [15:0] result
);

  localparam int WIDTH = 29;

  // The delay line is two rings read at their heads. The near ring holds the
  // 13 newest samples, newest first, and ends each sample with the centre tap
  // at its head. The far ring holds the 12 oldest, oldest first.
  logic signed [17:0] head;
  logic signed [17:0] near [1:12];
  logic signed [17:0] far [12];

  logic signed [18:0] pair_sum;
  logic [WIDTH-1:0]   pair_wide;
  logic [WIDTH-1:0]   row [6];
  logic [WIDTH-1:0]   correction;
  logic [WIDTH-1:0]   sum_in;
  logic [WIDTH-1:0]   carry_in;
  logic [WIDTH-1:0]   level1 [6];
  logic [WIDTH-1:0]   level2 [4];
  logic [WIDTH-1:0]   level3 [2];
  logic [WIDTH-1:0]   sum_bits;
  logic [WIDTH-1:0]   carry_bits;
  logic               low_carry;

  function automatic logic [WIDTH-1:0] add_bits(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] carry_bits_of(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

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

  // pre-add
  always_ff @(posedge clk) begin
    pair_sum <= 19'(head) + (center ? 19'sd0 : 19'(far[0]));
  end

  // Booth rows of the pair, kept modulo 2**29 because the result reads
  // bits 28:13 of the rounded sum only
  assign pair_wide = WIDTH'(pair_sum);

  always_comb begin
    correction = '0;
    for (int j = 0; j < 6; j++) begin
      if (digit_one[j]) begin
        row[j] = pair_wide;
      end else if (digit_two[j]) begin
        row[j] = pair_wide << 1;
      end else begin
        row[j] = '0;
      end
      if (digit_negative[j]) begin
        row[j] = ~row[j];
      end
      row[j] = row[j] << (2 * j);
      correction[2*j] = digit_negative[j];
    end
  end

  // carry-save accumulation, the rounding constant entering with the first tap
  assign sum_in = sum_first ? WIDTH'(4096) : sum_bits;
  assign carry_in = sum_first ? '0 : carry_bits;

  assign level1[0] = add_bits(sum_in, carry_in, row[0]);
  assign level1[1] = carry_bits_of(sum_in, carry_in, row[0]);
  assign level1[2] = add_bits(row[1], row[2], row[3]);
  assign level1[3] = carry_bits_of(row[1], row[2], row[3]);
  assign level1[4] = add_bits(row[4], row[5], correction);
  assign level1[5] = carry_bits_of(row[4], row[5], correction);

  assign level2[0] = add_bits(level1[0], level1[1], level1[2]);
  assign level2[1] = carry_bits_of(level1[0], level1[1], level1[2]);
  assign level2[2] = add_bits(level1[3], level1[4], level1[5]);
  assign level2[3] = carry_bits_of(level1[3], level1[4], level1[5]);

  assign level3[0] = add_bits(level2[0], level2[1], level2[2]);
  assign level3[1] = carry_bits_of(level2[0], level2[1], level2[2]);

  always_ff @(posedge sum_clk) begin
    sum_bits <= add_bits(level3[0], level3[1], level2[3]);
    carry_bits <= carry_bits_of(level3[0], level3[1], level2[3]);
  end

  // resolve the sums, the carry out of the low half first
  always_ff @(posedge clk) begin
    if (resolve_low) begin
      low_carry <= sum_bits[12:0] > ~carry_bits[12:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (resolve_high) begin
      result <= sum_bits[28:13] + carry_bits[28:13] + 16'(low_carry);
    end
  end

endmodule
