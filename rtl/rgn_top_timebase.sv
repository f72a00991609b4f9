module rgn_top_timebase
  import rgn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sample_valid,
  input  logic        sample_slot_start,
  input  logic        sample_slot_parity,

  input  logic        cfg_enable,
  input  logic        cfg_loaded,
  input  logic [9:0]  cfg_delay,
  input  logic        bist_active,
  input  logic [3:0]  run_ready,

  output logic        locked,
  output logic        locked_next,
  output logic [9:0]  delay,
  output logic        interval_start,

  output logic        time_start,
  output logic [11:0] time_chip,
  output logic        time_parity
);

  logic [3:0]  run_ready_q;
  logic        lock;
  logic        keep;
  logic        start;
  logic signed [11:0] lock_half;
  logic [11:0] lock_chip;
  logic        lock_parity;
  logic [2:0]  countdown;
  logic [11:0] next_chip;
  logic        next_parity;
  logic [11:0] start_chip;
  logic        start_parity;
  logic signed [11:0] lock_advance_half;
  logic [11:0] lock_advance_chip;
  logic        lock_advance_parity;
  logic [11:0] next_advance_chip;
  logic        next_advance_wrap;
  logic        sample_clk;
  logic [6:0]  interval_age;
  logic        interval_clear;
  logic        age_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_ready_q <= '0;
    end else begin
      run_ready_q <= run_ready;
    end
  end

  // A lock waits until the interval started before the unlock has finished its
  // visits, because the partitions would restart it on the new time_start and
  // never send its sums.
  assign interval_clear = interval_age == 7'(INTERVAL_CYCLES);

  // lock and unlock
  assign keep = locked && cfg_enable && !bist_active;
  assign lock = !locked && sample_valid && sample_slot_start && cfg_enable && cfg_loaded
             && (&run_ready_q) && !bist_active && interval_clear;
  assign locked_next = keep || lock;

  // air time of the first even sample after the lock, A = P - Dly rounded up
  assign lock_half = 12'(REGEN_LATENCY / 2) - 12'(cfg_delay[9:1]);
  assign lock_chip = lock_half[11] ? 12'(lock_half + 12'(SLOT_CHIPS)) : 12'(lock_half);
  assign lock_parity = sample_slot_parity ^ lock_half[11];

  // interval starts every 2N samples
  assign start = sample_valid && ((lock && !cfg_delay[0]) || (keep && countdown == 3'd0));
  assign start_chip = lock ? lock_chip : next_chip;
  assign start_parity = lock ? lock_parity : next_parity;

  // The chip after an interval is formed for both the lock and the running
  // count, so the lock decision only selects. From the lock chip it wraps
  // only below zero, because P / 2 + N stays far below a slot.
  assign lock_advance_half = 12'(REGEN_LATENCY / 2 + CHIPS_PER_VISIT) - 12'(cfg_delay[9:1]);
  assign lock_advance_chip = lock_advance_half[11] ? 12'(lock_advance_half + 12'(SLOT_CHIPS))
                                                   : 12'(lock_advance_half);
  assign lock_advance_parity = sample_slot_parity ^ lock_advance_half[11];
  assign next_advance_wrap = (next_chip + 12'(CHIPS_PER_VISIT)) >= 12'(SLOT_CHIPS);
  assign next_advance_chip = next_advance_wrap ? next_chip + 12'(CHIPS_PER_VISIT) - 12'(SLOT_CHIPS)
                                               : next_chip + 12'(CHIPS_PER_VISIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end else begin
      locked <= locked_next;
    end
  end

  // delay and interval count, clocked with each sample
  rgn_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
      countdown <= '0;
      next_chip <= '0;
      next_parity <= 1'b0;
    end else begin
      if (lock) begin
        delay <= cfg_delay;
      end
      if (start) begin
        countdown <= 3'(2 * CHIPS_PER_VISIT - 1);
        next_chip <= lock ? lock_advance_chip : next_advance_chip;
        next_parity <= lock ? lock_advance_parity : next_parity ^ next_advance_wrap;
      end else if (lock) begin
        countdown <= '0;
        next_chip <= lock_chip;
        next_parity <= lock_parity;
      end else if (sample_valid && countdown != 3'd0) begin
        countdown <= countdown - 3'd1;
      end
    end
  end

  // partition timing, interval cycle 0 follows one cycle after these
  assign interval_start = start && (&run_ready_q);

  // cycles since the last interval start
  rgn_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (interval_start || !interval_clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_age <= 7'(INTERVAL_CYCLES);
    end else if (interval_start) begin
      interval_age <= 7'd1;
    end else begin
      interval_age <= interval_age + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_start <= 1'b0;
    end else begin
      time_start <= interval_start;
    end
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_chip <= '0;
      time_parity <= 1'b0;
    end else if (start) begin
      time_chip <= start_chip;
      time_parity <= start_parity;
    end
  end

endmodule
