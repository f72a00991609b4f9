module rgn_path_accumulator
  import rgn_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [23:0]  weight,
  input  logic         weight_valid,
  input  logic         weight_bank,
  input  logic [1:0]   weight_lane,
  input  logic [23:0]  chips,
  input  logic         clear_bank,
  input  logic         clear_bank_index,
  input  logic         sum_load,
  input  logic         sum_bank,
  input  logic [1:0]   sum_chip,
  output logic         sum_valid,
  output logic [127:0] sum_data
);

  localparam int CHIPS = CHIPS_PER_VISIT;

  // weight and chips of a visit
  logic signed [11:0] weight5_i;
  logic signed [11:0] weight5_q;
  logic signed [11:0] weight6_i;
  logic signed [11:0] weight6_q;
  logic [23:0] chips6;
  logic valid5;
  logic valid6;
  logic valid7;
  logic bank5;
  logic bank6;
  logic bank7;
  logic [1:0] lane5;
  logic [1:0] lane6;
  logic [1:0] lane7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      valid7 <= 1'b0;
    end else begin
      valid5 <= weight_valid;
      valid6 <= valid5;
      valid7 <= valid6;
    end
  end

  always_ff @(posedge clk) begin
    weight5_i <= weight[23:12];
    weight5_q <= weight[11:0];
    bank5 <= weight_bank;
    lane5 <= weight_lane;
    weight6_i <= weight5_i;
    weight6_q <= weight5_q;
    chips6 <= chips;
    bank6 <= bank5;
    lane6 <= lane5;
    bank7 <= bank6;
    lane7 <= lane6;
  end

  // chip products
  logic signed [13:0] term_i [CHIPS];
  logic signed [13:0] term_q [CHIPS];
  logic signed [13:0] term7_i [CHIPS];
  logic signed [13:0] term7_q [CHIPS];

  for (genvar chip = 0; chip < CHIPS; chip++) begin : g_term
    logic signed [3:0] chip_i;
    logic signed [3:0] chip_q;

    assign chip_i = chips6[8*chip+4 +: 4];
    assign chip_q = chips6[8*chip +: 4];
    assign term_i[chip] = 14'((17'(weight6_i * chip_i) - 17'(weight6_q * chip_q) + 17'sd4) >>> 3);
    assign term_q[chip] = 14'((17'(weight6_i * chip_q) + 17'(weight6_q * chip_i) + 17'sd4) >>> 3);
  end

  always_ff @(posedge clk) begin
    term7_i <= term_i;
    term7_q <= term_q;
  end

  // two banks of sums, one clock gate per bank and lane pair
  logic [15:0] sum_i [2][4][CHIPS];
  logic [15:0] sum_q [2][4][CHIPS];
  logic [15:0] next_i [CHIPS];
  logic [15:0] next_q [CHIPS];

  function automatic logic [15:0] saturate_add(input logic [15:0] total, input logic signed [13:0] term);
    logic signed [16:0] wide;
    wide = 17'($signed(total)) + 17'(term);
    if (wide > 17'sd32767) begin
      return 16'h7fff;
    end else if (wide < -17'sd32768) begin
      return 16'h8000;
    end
    return wide[15:0];
  endfunction

  always_comb begin
    for (int chip = 0; chip < CHIPS; chip++) begin
      next_i[chip] = saturate_add(sum_i[bank7][lane7][chip], term7_i[chip]);
      next_q[chip] = saturate_add(sum_q[bank7][lane7][chip], term7_q[chip]);
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic clear;
      logic load;
      logic lane_clk;

      assign clear = clear_bank && (clear_bank_index == 1'(bank));
      assign load = clear || (valid7 && (bank7 == 1'(bank)) && (lane7 == 2'(lane)));

      rgn_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      logic [15:0] value_i [CHIPS];
      logic [15:0] value_q [CHIPS];

      always_ff @(posedge lane_clk) begin
        for (int chip = 0; chip < CHIPS; chip++) begin
          value_i[chip] <= clear ? 16'd0 : next_i[chip];
          value_q[chip] <= clear ? 16'd0 : next_q[chip];
        end
      end

      assign sum_i[bank][lane] = value_i;
      assign sum_q[bank][lane] = value_q;
    end
  end

  // sum word output
  logic sum_clk;
  logic [127:0] word;

  always_comb begin
    word = '0;
    for (int chip = 0; chip < CHIPS; chip++) begin
      if (sum_chip == 2'(chip)) begin
        for (int lane = 0; lane < 4; lane++) begin
          word[32*lane +: 16] = sum_i[sum_bank][lane][chip];
          word[32*lane+16 +: 16] = sum_q[sum_bank][lane][chip];
        end
      end
    end
  end

  rgn_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_data <= word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= sum_load;
    end
  end

endmodule
