module rgn_top_shaping_channel (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               near_clk,
  input  logic               ring_clk,
  input  logic               sum_clk,
  input  logic               shift,
  input  logic signed [17:0] sample,
  input  logic               first_turn,
  input  logic signed [10:0] coefficient,
  input  logic signed [10:0] spill_weight,
  input  logic               spill_floor,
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

  logic [10:0]        pair_low;
  logic signed [8:0]  pair_high;
  logic [WIDTH-1:0]   spill;
  logic [12:0]        coefficient_bits;
  logic [2:0]         digit_bits [6];
  logic [5:0]         digit_one;
  logic [5:0]         digit_two;
  logic [5:0]         digit_negative;
  logic [WIDTH-1:0]   pair_wide;
  logic [WIDTH-1:0]   row [6];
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

  // The far ring's oldest tap is cleared once it has been read, so it stands
  // at the head as zero for the centre tap and is replaced at the shift.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int x = 0; x < 12; x++) begin
        far[x] <= '0;
      end
    end else begin
      for (int x = 0; x < 11; x++) begin
        far[x] <= far[x+1];
      end
      if (shift) begin
        far[11] <= head;
      end else if (first_turn) begin
        far[11] <= '0;
      end else begin
        far[11] <= far[0];
      end
    end
  end

  // pre-add in two halves, the carry between them taken up as its own term
  always_ff @(posedge clk) begin
    pair_low <= 11'(head[9:0]) + 11'(far[0][9:0]);
    pair_high <= 9'(signed'(head[17:10])) + 9'(signed'(far[0][17:10]));
  end

  // radix-4 Booth digits of the coefficient, one set a channel to keep the
  // fanout of each digit to one row
  assign coefficient_bits = {coefficient[10], coefficient, 1'b0};

  for (genvar j = 0; j < 6; j++) begin : g_digit
    assign digit_bits[j] = coefficient_bits[2*j +: 3];
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 6; j++) begin
      digit_one[j] <= digit_bits[j][1] ^ digit_bits[j][0];
      digit_two[j] <= digit_bits[j] == 3'b100 || digit_bits[j] == 3'b011;
      digit_negative[j] <= digit_bits[j][2] && !(digit_bits[j][1] && digit_bits[j][0]);
    end
  end

  // Booth rows of the pair, kept modulo 2**29 because the result reads
  // bits 28:13 of the rounded sum only. A negative row's +1 goes into a free
  // low bit of the next row, and the top row's into the spill term.
  assign pair_wide = WIDTH'(signed'({pair_high, pair_low[9:0]}));
  assign spill = (pair_low[10] ? WIDTH'(spill_weight) : WIDTH'(spill_floor)) << 10;

  always_comb begin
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
    end
    for (int j = 1; j < 6; j++) begin
      row[j][2*j-2] = digit_negative[j-1];
    end
  end

  // carry-save accumulation, the rounding constant entering with the first tap
  assign sum_in = sum_first ? WIDTH'(4096) : sum_bits;
  assign carry_in = sum_first ? '0 : carry_bits;

  assign level1[0] = add_bits(sum_in, carry_in, row[0]);
  assign level1[1] = carry_bits_of(sum_in, carry_in, row[0]);
  assign level1[2] = add_bits(row[1], row[2], row[3]);
  assign level1[3] = carry_bits_of(row[1], row[2], row[3]);
  assign level1[4] = add_bits(row[4], row[5], spill);
  assign level1[5] = carry_bits_of(row[4], row[5], spill);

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
