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
  logic [3:0]         sum_mask;
  logic [127:0]       sum_data_q [4];
  logic               adding;
  logic [1:0]         add_index;
  logic [127:0]       add_data;
  logic               word_valid;
  logic signed [17:0] word_lane [LANES];
  logic [LANES*18-1:0] word_packed;

  logic               interval_valid;
  logic [TAG-1:0]     interval_tag;
  logic [1:0]         word_count;
  logic               interval_done;

  logic               stored_valid;
  logic [TAG+LANES*18-1:0] stored_data;
  logic [TAG-1:0]     stored_tag;
  logic [TAG-1:0]     wanted;
  logic [TAG-1:0]     distance;
  logic               stored_pop;

  // partition sum registers, held while their lanes are added
  rgn_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (|sum_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    sum_mask <= sum_valid;
    for (int p = 0; p < 4; p++) begin
      sum_data_q[p] <= sum_data[p];
    end
  end

  // Lane sums take one partition a cycle. The partitions run in lockstep and
  // send a word every 40 cycles, so the four cycles never overlap the next
  // capture, and the word still reaches the filter some 70 cycles early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adding <= 1'b0;
      add_index <= '0;
      word_valid <= 1'b0;
    end else begin
      if (|sum_valid) begin
        adding <= 1'b1;
      end else if (add_index == 2'd3) begin
        adding <= 1'b0;
      end
      if (adding) begin
        add_index <= add_index + 2'd1;
      end
      word_valid <= adding && add_index == 2'd3;
    end
  end

  assign add_data = sum_mask[add_index] ? sum_data_q[add_index] : 128'd0;

  always_ff @(posedge clk) begin
    if (adding) begin
      for (int lane = 0; lane < LANES; lane++) begin
        word_lane[lane] <= (add_index == 2'd0 ? 18'sd0 : word_lane[lane])
                         + 18'(signed'(add_data[16*lane +: 16]));
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pack
    assign word_packed[18*lane +: 18] = word_lane[lane];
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

  always_ff @(posedge clk or negedge rst_n) begin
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
  // every 40 cycles.
  rgn_top_fifo #(
    .WIDTH (TAG + LANES * 18),
    .DEPTH (4)
  ) u_words (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear),
    .push       (word_valid && interval_valid),
    .push_data  ({interval_tag + TAG'({word_count, 1'b0}), word_packed}),
    .pop        (stored_pop),
    .head_valid (stored_valid),
    .head_data  (stored_data)
  );

  // newest filter input for the sample that arrives now
  assign stored_tag = stored_data[LANES*18 +: TAG];
  assign wanted = sample_index - TAG'(LOOKBACK);
  assign distance = wanted - stored_tag;
  assign stored_pop = lookup && stored_valid && !distance[TAG-1] && distance != '0;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      lookup_value[c] = '0;
      if (stored_valid && distance == '0) begin
        lookup_value[c] = signed'(stored_data[18*(4*(c/2) + (c%2)) +: 18]);
      end else if (stored_valid && distance == TAG'(1)) begin
        lookup_value[c] = signed'(stored_data[18*(4*(c/2) + 2 + (c%2)) +: 18]);
      end
    end
  end

endmodule
