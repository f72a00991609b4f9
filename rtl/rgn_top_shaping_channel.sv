module rgn_top_shaping_channel (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               near_clk,
  input  logic               ring_clk,
  input  logic               pair_clk,
  input  logic               sum_clk,
  input  logic               result_clk,
  input  logic               shift,
  input  logic signed [17:0] sample,
  input  logic               first_turn,
  input  logic [5:0]         term_a,
  input  logic [5:0]         term_b,
  input  logic signed [10:0] spill_weight,
  input  logic               sum_first,
  input  logic               resolve_low,
  input  logic               result_load,
  output logic signed [15:0] result
);

  localparam int WIDTH = 29;

  // The delay line is two rings read at their heads. The near ring holds the
  // 13 newest samples, newest first, and ends each sample with the centre tap
  // at its head. The far ring holds the 12 oldest, oldest first.
  logic signed [17:0] head;
  logic signed [17:0] near [1:12];
  logic signed [17:0] far [12];

  logic [5:0]         digit_a;
  logic [5:0]         digit_b;
  logic [10:0]        pair_low;
  logic signed [8:0]  pair_high;
  logic [WIDTH-1:0]   pair_wide;
  logic [WIDTH-1:0]   spill;
  logic [WIDTH-1:0]   value_a;
  logic [WIDTH-1:0]   value_b;
  logic [WIDTH-1:0]   sum_in;
  logic [WIDTH-1:0]   carry_in;
  logic [WIDTH-1:0]   level1 [2];
  logic [WIDTH-1:0]   level2 [2];
  logic [WIDTH-1:0]   sum_bits;
  logic [WIDTH-1:0]   carry_bits;
  logic [15:0]        resolve_sum;
  logic [15:0]        resolve_carry;
  logic               low_carry;

  // one signed digit of the pair: enable, negative, shift
  function automatic logic [WIDTH-1:0] term(
    input logic [5:0]       code,
    input logic [WIDTH-1:0] pair
  );
    logic [WIDTH-1:0] shifted;
    shifted = pair << code[3:0];
    if (!code[5]) begin
      return '0;
    end
    return code[4] ? ~shifted : shifted;
  endfunction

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

  // Each channel registers its own digits, so a digit drives one channel's
  // shifter and not four.
  always_ff @(posedge clk) begin
    digit_a <= term_a;
    digit_b <= term_b;
  end

  // pre-add in two halves, the carry between them taken up as its own term
  always_ff @(posedge pair_clk) begin
    pair_low <= 11'(head[9:0]) + 11'(far[0][9:0]);
    pair_high <= 9'(signed'(head[17:10])) + 9'(signed'(far[0][17:10]));
  end

  // Terms are kept modulo 2**29 because the result reads bits 28:13 of the
  // rounded sum only. A negated digit's +1 goes into the free low bit of a
  // carry row, and the pre-add carry enters once a tap, weighted by the whole
  // coefficient.
  assign pair_wide = WIDTH'(signed'({pair_high, pair_low[9:0]}));
  assign spill = pair_low[10] ? WIDTH'(spill_weight) << 10 : '0;
  assign value_a = term(digit_a, pair_wide);
  assign value_b = term(digit_b, pair_wide);

  // carry-save accumulation, the rounding constant entering with the first step
  assign sum_in = sum_first ? WIDTH'(4096) : sum_bits;
  assign carry_in = sum_first ? '0 : carry_bits;

  assign level1[0] = add_bits(sum_in, carry_in | WIDTH'(digit_a[5] && digit_a[4]), spill);
  assign level1[1] = carry_bits_of(sum_in, carry_in | WIDTH'(digit_a[5] && digit_a[4]), spill);
  assign level2[0] = add_bits(level1[0], level1[1] | WIDTH'(digit_b[5] && digit_b[4]), value_a);
  assign level2[1] = carry_bits_of(level1[0], level1[1] | WIDTH'(digit_b[5] && digit_b[4]), value_a);

  always_ff @(posedge sum_clk) begin
    sum_bits <= add_bits(level2[0], level2[1], value_b);
    carry_bits <= carry_bits_of(level2[0], level2[1], value_b);
  end

  // resolve the sums, the carry out of the low half first
  always_ff @(posedge clk) begin
    if (resolve_low) begin
      low_carry <= sum_bits[12:0] > ~carry_bits[12:0];
    end
  end

  // The final add sees zero outside the cycles in which the result loads,
  // because the carry-save rows change at every step.
  assign resolve_sum = result_load ? sum_bits[28:13] : '0;
  assign resolve_carry = result_load ? carry_bits[28:13] : '0;

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= resolve_sum + resolve_carry + 16'(low_carry);
    end
  end

endmodule
