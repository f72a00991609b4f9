module rgn_top_combiner
  import rgn_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,

  input  logic [3:0]         sum_valid,
  input  logic [127:0]       sum_data [4],

  input  logic               interval_start,
  input  logic [9:0]         sample_index,
  input  logic               lookup,
  output logic signed [17:0] lookup_value [4]
);

  localparam int TAG = 10;
  localparam int LANES = 8;

  // the filter for sample n + 1 reaches forward to S(n + 1 - P + 12)
  localparam int LOOKBACK = REGEN_LATENCY - 13;

  logic               capture_clk;
  logic [3:1]         sum_mask;
  logic [127:0]       sum_data_q [4];
  logic [4:0]         turn;
  logic [3:0]         select;
  logic               lane_clk;
  logic [127:0]       add_data;
  logic               word_valid;
  logic [8:0]         lane_low [LANES];
  logic [8:0]         lane_high [LANES];
  logic               lane_carry [LANES];
  logic [LANES*18-1:0] word_packed;

  logic               interval_valid;
  logic [TAG-1:0]     interval_tag;
  logic [1:0]         word_count;
  logic               interval_done;

  logic               stored_valid;
  logic [TAG+LANES*18-1:0] stored_data;
  logic [TAG-1:0]     stored_sample;
  logic [TAG-1:0]     previous_index;
  logic [TAG-1:0]     distance;
  logic               hit_even;
  logic               hit_odd;
  logic               stored_passed;
  logic               stored_pop;
  logic               stored_drop;
  logic               count_clk;

  // partition sum registers, held while their lanes are added
  rgn_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (|sum_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    sum_mask <= sum_valid[3:1];
    for (int p = 0; p < 4; p++) begin
      sum_data_q[p] <= sum_data[p];
    end
  end

  // Lane sums take one partition a cycle and a fifth cycle for the last
  // carry, because each lane adds in two halves with the carry between them
  // registered. The partitions run in lockstep and send a word every 40
  // cycles, so the five cycles never overlap the next capture, and the word
  // still reaches the filter some 70 cycles early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
      word_valid <= 1'b0;
    end else begin
      turn <= (|sum_valid) ? 5'b00001 : turn << 1;
      word_valid <= turn[4];
    end
  end

  // one-hot partition select with the valid mask folded in
  always_ff @(posedge clk) begin
    select <= (|sum_valid) ? {3'b000, sum_valid[0]} : {turn[2:0] & sum_mask, 1'b0};
  end

  always_comb begin
    add_data = '0;
    for (int p = 0; p < 4; p++) begin
      add_data = add_data | (select[p] ? sum_data_q[p] : 128'd0);
    end
  end

  rgn_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (|turn),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      {lane_carry[lane], lane_low[lane]} <= (turn[0] ? 10'd0 : 10'(lane_low[lane]))
                                            + 10'(add_data[16*lane +: 9]);
      lane_high[lane] <= (turn[0] ? 9'd0 : lane_high[lane] + 9'(lane_carry[lane]))
                       + 9'(signed'(add_data[16*lane+9 +: 7]));
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pack
    assign word_packed[18*lane +: 18] = {lane_high[lane], lane_low[lane]};
  end

  // first visit index of each started interval
  rgn_top_fifo #(
    .WIDTH (TAG),
    .DEPTH (4)
  ) u_intervals (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear),
    .push       (interval_start),
    .push_data  (sample_index),
    .pop        (interval_done),
    .head_valid (interval_valid),
    .head_data  (interval_tag)
  );

  assign interval_done = word_valid && word_count == 2'(CHIPS_PER_VISIT - 1);

  // word count and lookup index
  rgn_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (word_valid || lookup || clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (clear || interval_done) begin
      word_count <= '0;
    end else if (word_valid) begin
      word_count <= word_count + 2'd1;
    end
  end

  // A word waits at most 117 cycles for the filter, because no partition sends
  // it before its interval's visits end, so four words is enough at one word
  // every 40 cycles. While the antenna stream stops, words keep coming with no
  // lookup to take them, so the oldest gives way to each new one.
  rgn_top_fifo #(
    .WIDTH (TAG + LANES * 18),
    .DEPTH (4),
    .EVICT (1'b1)
  ) u_words (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear),
    .push       (word_valid && interval_valid),
    .push_data  ({interval_tag + TAG'({word_count, 1'b0}) + TAG'(LOOKBACK), word_packed}),
    .pop        (stored_drop),
    .head_valid (stored_valid),
    .head_data  (stored_data)
  );

  // newest filter input for the sample that arrives now
  // Each word is stored with the sample index that looks it up first, and
  // the index before the current one is kept as a register, so a lookup
  // compares indices only.
  assign stored_sample = stored_data[LANES*18 +: TAG];
  assign hit_even = stored_valid && sample_index == stored_sample;
  assign hit_odd = stored_valid && previous_index == stored_sample;

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_index <= '1;
    end else if (lookup) begin
      previous_index <= sample_index;
    end
  end

  // A word leaves once the lookups have passed both its indices. After a stop
  // of the antenna stream a new lock's first interval can share indices with
  // the last interval from before the stop, whose words come first, so every
  // passed word leaves, one a cycle, long before the next lookup. The pop is
  // registered and acts only while the head is still passed.
  assign distance = previous_index - stored_sample;
  assign stored_passed = stored_valid && !distance[TAG-1] && distance != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_pop <= 1'b0;
    end else begin
      stored_pop <= stored_passed;
    end
  end

  assign stored_drop = stored_pop && stored_passed;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      lookup_value[c] = '0;
      if (hit_even) begin
        lookup_value[c] = signed'(stored_data[18*(4*(c/2) + (c%2)) +: 18]);
      end else if (hit_odd) begin
        lookup_value[c] = signed'(stored_data[18*(4*(c/2) + 2 + (c%2)) +: 18]);
      end
    end
  end

endmodule
