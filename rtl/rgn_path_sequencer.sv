module rgn_path_sequencer
  import rgn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        time_start,
  input  logic [11:0] time_chip,
  input  logic        time_parity,
  input  logic        accept_start,
  input  logic        open_now,
  input  logic        chip_eligible,
  input  logic [3:0]  chip_user,
  input  logic        symbol_eligible,
  input  logic [6:0]  symbol_context,
  input  logic        estimate_eligible,
  input  logic [6:0]  estimate_context,
  input  logic        estimate_parity,
  output logic        take_chip,
  output logic        take_symbol,
  output logic        take_estimate,
  output logic        decide_visit,
  output logic        decide_correction,
  output logic        decide_estimate,
  output logic        decide_chip,
  output logic [6:0]  decide_context,
  output logic        decide_bank,
  output logic        interval_active,
  output logic        clear_bank,
  output logic        clear_bank_index,
  output logic [6:0]  interval_chip,
  output logic        interval_parity,
  output logic [9:0]  interval_alpha,
  output logic        sum_load,
  output logic        sum_bank,
  output logic [1:0]  sum_chip
);

  localparam int LAST_GROUP = FREE_SLOTS - 1;
  localparam int SUM_OFFSET = 6;
  localparam int SUM_SPACING = 40;

  logic running;
  logic [4:0] group;
  logic [2:0] phase;
  logic bank;
  logic start;
  logic active;
  logic [4:0] current_group;
  logic [2:0] current_phase;
  logic current_bank;
  logic free_slot;
  logic last_cycle;

  // interval position
  assign start = time_start && accept_start;
  assign active = start || running;
  assign current_group = start ? 5'd0 : group;
  assign current_phase = start ? 3'd0 : phase;
  assign current_bank = start ? !bank : bank;
  assign free_slot = active && (current_phase == 3'd4);
  assign last_cycle = free_slot && (current_group == 5'(LAST_GROUP));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      group <= '0;
      phase <= '0;
      bank <= 1'b0;
    end else begin
      running <= active && !last_cycle;
      bank <= current_bank;
      if (current_phase == 3'd4) begin
        phase <= '0;
        group <= current_group + 5'd1;
      end else begin
        phase <= current_phase + 3'd1;
        group <= current_group;
      end
    end
  end

  // interval constants change one cycle after the start, because the last
  // visit of the previous interval reads them in the first cycle of the next
  logic started;
  logic started_twice;
  logic [11:0] start_chip;
  logic start_parity;
  logic [23:0] alpha_high;
  logic [23:0] alpha_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      started_twice <= 1'b0;
    end else begin
      started <= start;
      started_twice <= started;
    end
  end

  // one clock gate for each step, since each loads once an interval
  logic start_clk;
  logic started_clk;
  logic started_twice_clk;

  rgn_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  rgn_clock_gate u_started_gate (
    .clk         (clk),
    .enable      (started),
    .test_enable (scan_en),
    .gated_clk   (started_clk)
  );

  rgn_clock_gate u_started_twice_gate (
    .clk         (clk),
    .enable      (started_twice),
    .test_enable (scan_en),
    .gated_clk   (started_twice_clk)
  );

  always_ff @(posedge start_clk) begin
    start_chip <= time_chip;
    start_parity <= time_parity;
  end

  // 1639 = 2048 - 512 + 128 - 32 + 8 - 1, summed over two cycles
  always_ff @(posedge started_clk) begin
    interval_chip <= start_chip[6:0];
    interval_parity <= start_parity;
    alpha_high <= (24'(start_chip) << 11) - (24'(start_chip) << 9) + (24'(start_chip) << 7);
    alpha_low <= (24'(start_chip) << 3) - (24'(start_chip) << 5) - 24'(start_chip);
  end

  always_ff @(posedge started_twice_clk) begin
    interval_alpha <= 10'((alpha_high + alpha_low) >> 12);
  end

  // free slot takes
  assign take_chip = free_slot && open_now && chip_eligible;
  assign take_symbol = free_slot && open_now && symbol_eligible;
  assign take_estimate = free_slot && open_now && !symbol_eligible && estimate_eligible && (estimate_parity == interval_parity);

  // operations for the next cycle
  assign decide_visit = active && (current_phase != 3'd4);
  assign decide_correction = take_symbol && (symbol_context < 7'(CONTEXTS));
  assign decide_estimate = take_estimate && (estimate_context < 7'(CONTEXTS));
  assign decide_chip = take_chip && (chip_user < 4'(USERS));
  assign decide_bank = current_bank;
  assign decide_context = free_slot ? (symbol_eligible ? symbol_context : estimate_context) : {current_group, current_phase[1:0]};

  assign interval_active = active;
  assign clear_bank = start;
  assign clear_bank_index = current_bank;

  // sum words of the finished interval
  logic sum_active;
  logic [5:0] sum_timer;
  logic [1:0] sum_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_active <= 1'b0;
      sum_timer <= '0;
      sum_count <= '0;
      sum_bank <= 1'b0;
      sum_load <= 1'b0;
      sum_chip <= '0;
    end else begin
      sum_load <= 1'b0;
      if (last_cycle) begin
        sum_active <= 1'b1;
        sum_timer <= '0;
        sum_count <= '0;
        sum_bank <= current_bank;
      end else if (sum_active) begin
        if (sum_timer == 6'(SUM_OFFSET)) begin
          sum_load <= 1'b1;
          sum_chip <= sum_count;
          if (sum_count == 2'(CHIPS_PER_VISIT - 1)) begin
            sum_active <= 1'b0;
          end
        end
        if (sum_timer == 6'(SUM_SPACING - 1)) begin
          sum_timer <= '0;
          sum_count <= sum_count + 2'd1;
        end else begin
          sum_timer <= sum_timer + 6'd1;
        end
      end
    end
  end

endmodule
