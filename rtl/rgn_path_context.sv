module rgn_path_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        decide_visit,
  input  logic        decide_correction,
  input  logic        decide_estimate,
  input  logic [6:0]  decide_context,
  input  logic        decide_bank,
  input  logic        take_symbol,
  input  logic [47:0] symbol,
  input  logic        take_estimate,
  input  logic [41:0] estimate,
  input  logic        interval_parity,
  input  logic [4:0]  shift_phase,
  input  logic [4:0]  shift_frequency,
  input  logic        sweep_active,
  input  logic [7:0]  sweep_address,
  input  logic [23:0] weight,
  output logic        phase_read_enable,
  output logic [7:0]  phase_read_address,
  input  logic [31:0] phase_read_data,
  output logic        phase_write_enable,
  output logic [7:0]  phase_write_address,
  output logic [31:0] phase_write_data,
  output logic        previous_read_enable,
  output logic [7:0]  previous_read_address,
  input  logic [31:6] previous_read_data,
  output logic        previous_write_enable,
  output logic [7:0]  previous_write_address,
  output logic [31:0] previous_write_data,
  output logic        current_read_enable,
  output logic [7:0]  current_read_address,
  input  logic [31:0] current_read_data,
  output logic        current_write_enable,
  output logic [7:0]  current_write_address,
  output logic [31:0] current_write_data,
  output logic        visit_enabled,
  output logic [9:0]  visit_phase,
  output logic [23:0] visit_previous,
  output logic [23:0] visit_current,
  output logic        visit_parity_match,
  output logic [6:0]  visit_half_delay,
  output logic [3:0]  visit_user,
  output logic        weight_valid,
  output logic        weight_bank,
  output logic [1:0]  weight_lane,
  output logic        busy
);

  // stage registers
  logic stage0_visit;
  logic stage0_correction;
  logic stage0_estimate;
  logic [6:0] stage0_context;
  logic stage0_bank;
  logic stage1_visit;
  logic stage1_correction;
  logic stage1_estimate;
  logic [6:0] stage1_context;
  logic stage1_bank;
  logic stage2_visit;
  logic stage2_correction;
  logic stage2_estimate;
  logic [6:0] stage2_context;
  logic stage2_bank;
  logic stage3_visit;
  logic stage3_correction;
  logic [6:0] stage3_context;
  logic stage3_bank;
  logic [1:0] stage3_lane;
  logic [31:0] stage3_state;
  logic stage4_visit;
  logic [6:0] stage4_context;
  logic stage4_bank;
  logic [1:0] stage4_lane;

  // estimate results in flight
  logic estimate3_valid;
  logic estimate3_zero;
  logic [6:0] estimate3_context;
  logic [31:0] estimate3_previous;
  logic [31:0] estimate3_current;
  logic estimate4_valid;
  logic [6:0] estimate4_context;
  logic [31:0] estimate4_previous;
  logic [31:0] estimate4_current;

  // next values of the write registers
  logic phase_write_enable_next;
  logic [7:0] phase_write_address_next;
  logic [31:0] phase_write_data_next;
  logic previous_write_enable_next;
  logic [7:0] previous_write_address_next;
  logic [31:0] previous_write_data_next;
  logic current_write_enable_next;
  logic [7:0] current_write_address_next;
  logic [31:0] current_write_data_next;

  // estimate beat at the queue head
  logic signed [15:0] beat_i;
  logic signed [15:0] beat_q;
  logic signed [12:0] round_i;
  logic signed [12:0] round_q;
  logic [11:0] saturated_i;
  logic [11:0] saturated_q;
  logic [23:0] estimate_head;
  logic [23:0] estimate_hold;
  logic [7:0] delay_hold;
  logic enable_hold;
  logic parity_hold;

  assign beat_i = estimate[31:16];
  assign beat_q = estimate[15:0];
  assign round_i = 13'((17'(beat_i) + 17'sd8) >>> 4);
  assign round_q = 13'((17'(beat_q) + 17'sd8) >>> 4);
  assign saturated_i = (round_i > 13'sd2047) ? 12'h7ff : round_i[11:0];
  assign saturated_q = (round_q > 13'sd2047) ? 12'h7ff : round_q[11:0];

  always_ff @(posedge clk) begin
    estimate_head <= {saturated_i, saturated_q};
  end

  // beat fields held from the free slot that takes it
  logic estimate_clk;

  rgn_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (take_estimate),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    estimate_hold <= estimate_head;
    delay_hold <= estimate[39:32];
    enable_hold <= estimate[41];
    parity_hold <= estimate[40];
  end

  // reads, kept off any address that port b writes in the same cycle
  logic read_phase;
  logic read_estimates;
  logic [7:0] previous_address_next;

  assign read_phase = decide_visit || decide_correction;
  assign read_estimates = decide_visit || decide_estimate;
  assign previous_address_next = {decide_correction, decide_context};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_read_enable <= 1'b0;
      previous_read_enable <= 1'b0;
      current_read_enable <= 1'b0;
      stage0_visit <= 1'b0;
      stage0_correction <= 1'b0;
      stage0_estimate <= 1'b0;
    end else begin
      phase_read_enable <= read_phase && !(phase_write_enable_next && phase_write_address_next == {1'b0, decide_context});
      previous_read_enable <= (read_estimates || decide_correction) && !(previous_write_enable_next && previous_write_address_next == previous_address_next);
      current_read_enable <= read_estimates && !(current_write_enable_next && current_write_address_next == {1'b0, decide_context});
      stage0_visit <= decide_visit;
      stage0_correction <= decide_correction;
      stage0_estimate <= decide_estimate;
    end
  end

  always_ff @(posedge clk) begin
    phase_read_address <= {1'b0, decide_context};
    previous_read_address <= previous_address_next;
    current_read_address <= {1'b0, decide_context};
    stage0_context <= decide_context;
    stage0_bank <= decide_bank;
  end

  // matches against the phase write and the estimate result of stage 3
  logic phase_hit0;
  logic phase_hit1;
  logic phase_hit2;
  logic phase_hit3;
  logic estimate3_hit0;
  logic estimate3_hit1;
  logic estimate3_hit2;

  assign phase_hit0 = phase_write_enable && (phase_write_address == {1'b0, stage0_context});
  assign phase_hit1 = phase_write_enable && (phase_write_address == {1'b0, stage1_context});
  assign estimate3_hit0 = estimate3_valid && !stage0_correction && (estimate3_context == stage0_context);
  assign estimate3_hit1 = estimate3_valid && !stage1_correction && (estimate3_context == stage1_context);

  // forwarding of phase words
  logic phase_forward1_valid;
  logic [31:0] phase_forward1;
  logic phase_forward2_valid;
  logic [31:0] phase_forward2;

  always_ff @(posedge clk) begin
    phase_forward1_valid <= phase_hit0;
    phase_forward1 <= phase_write_data;
    if (phase_hit1) begin
      phase_forward2_valid <= 1'b1;
      phase_forward2 <= phase_write_data;
    end else begin
      phase_forward2_valid <= phase_forward1_valid;
      phase_forward2 <= phase_forward1;
    end
  end

  // forwarding of estimate and weight words. A correction reads its weight
  // with forwarding only from the write on port b in its own cycle, so weights
  // of the four visits before it are left out on purpose.
  logic estimate4_hit0;
  logic previous_write_hit0;
  logic estimate_forward1_valid;
  logic [31:6] previous_forward1;
  logic [31:0] current_forward1;
  logic estimate_forward2_valid;
  logic [31:6] previous_forward2;
  logic [31:0] current_forward2;

  assign estimate4_hit0 = estimate4_valid && !stage0_correction && (estimate4_context == stage0_context);
  assign previous_write_hit0 = previous_write_enable && (previous_write_address == {stage0_correction, stage0_context});

  always_ff @(posedge clk) begin
    estimate_forward1_valid <= estimate3_hit0 || estimate4_hit0 || previous_write_hit0;
    if (estimate3_hit0) begin
      previous_forward1 <= estimate3_previous[31:6];
    end else if (estimate4_hit0) begin
      previous_forward1 <= estimate4_previous[31:6];
    end else begin
      previous_forward1 <= previous_write_data[31:6];
    end
    if (estimate3_hit1) begin
      estimate_forward2_valid <= 1'b1;
      previous_forward2 <= estimate3_previous[31:6];
    end else begin
      estimate_forward2_valid <= estimate_forward1_valid;
      previous_forward2 <= previous_forward1;
    end
  end

  // The current estimates change only around an estimate write, while the two
  // forwarding stages would load the same word every cycle. Their clock therefore
  // runs only in a cycle in which one of them takes a new value, and in the
  // sweep and the two cycles in which an estimate passes them, so that they
  // become known in four-state simulation. Each source is compared before the
  // matches select one, which keeps the context compare off the gate's path.
  logic forward1_change;
  logic forward2_change;
  logic current_forward_change;
  logic current_forward_clk;

  always_comb begin
    if (estimate3_hit0) begin
      forward1_change = estimate3_current != current_forward1;
    end else if (estimate4_hit0) begin
      forward1_change = estimate4_current != current_forward1;
    end else begin
      forward1_change = current_write_data != current_forward1;
    end
  end

  assign forward2_change = estimate3_hit1 ? (estimate3_current != current_forward2) : (current_forward1 != current_forward2);
  assign current_forward_change = forward1_change || forward2_change;

  rgn_clock_gate u_current_forward_gate (
    .clk         (clk),
    .enable      (current_forward_change || estimate3_valid || estimate4_valid || sweep_active),
    .test_enable (scan_en),
    .gated_clk   (current_forward_clk)
  );

  always_ff @(posedge current_forward_clk) begin
    if (estimate3_hit0) begin
      current_forward1 <= estimate3_current;
    end else if (estimate4_hit0) begin
      current_forward1 <= estimate4_current;
    end else begin
      current_forward1 <= current_write_data;
    end
    current_forward2 <= estimate3_hit1 ? estimate3_current : current_forward1;
  end

  // stage 2 merge. A correction in the cycle before a visit reaches port b
  // only at the visit's stage 3, so the visit's phasor leaves it out while its
  // write-back takes it in, as the operation order asks.
  logic [31:0] state2;
  logic [31:6] previous2;
  logic [31:0] current2;

  always_comb begin
    if (estimate3_hit2 && estimate3_zero) begin
      state2 = '0;
    end else if (phase_hit2) begin
      state2 = phase_write_data;
    end else if (phase_forward2_valid) begin
      state2 = phase_forward2;
    end else begin
      state2 = phase_read_data;
    end
  end

  always_comb begin
    if (estimate3_hit2) begin
      previous2 = estimate3_previous[31:6];
      current2 = estimate3_current;
    end else if (estimate_forward2_valid) begin
      previous2 = previous_forward2;
      current2 = current_forward2;
    end else begin
      previous2 = previous_read_data;
      current2 = current_read_data;
    end
  end

  assign visit_enabled = stage2_visit && previous2[7];
  assign visit_phase = 10'((state2[31:12] + {{8{state2[11]}}, state2[11:0]}) >> 10);
  assign visit_previous = previous2[31:8];
  assign visit_current = current2[31:8];
  assign visit_parity_match = (previous2[6] == interval_parity);
  assign visit_half_delay = current2[7:1];
  assign visit_user = stage2_context[6:3];

  // estimate update
  logic switch_on;

  assign switch_on = enable_hold && !previous2[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate3_valid <= 1'b0;
      estimate4_valid <= 1'b0;
    end else begin
      estimate3_valid <= stage2_estimate;
      estimate4_valid <= estimate3_valid;
    end
  end

  always_ff @(posedge clk) begin
    estimate3_zero <= switch_on;
    estimate3_context <= stage2_context;
    estimate3_previous <= {switch_on ? estimate_hold : current2[31:8], enable_hold, parity_hold, 6'b0};
    estimate4_context <= estimate3_context;
    estimate4_previous <= estimate3_previous;
  end

  // contexts switched on and not yet visited. A correction reads its flag in
  // the cycle in which it reads its weight, and a visit clears the flag as its
  // weight goes onto port b, so a set flag means that word 128 + k still holds
  // the weight of a former user.
  logic [rgn_pkg::CONTEXTS-1:0] fresh;
  logic [127:0] fresh_read;
  logic stage1_fresh;
  logic stage2_fresh;
  logic stage3_fresh;
  logic fresh_set;
  logic fresh_clk;

  // the flags change only at a switch-on and at a visit while one is set
  assign fresh_set = estimate3_valid && estimate3_zero;

  rgn_clock_gate u_fresh_gate (
    .clk         (clk),
    .enable      (fresh_set || (stage4_visit && |fresh) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fresh_clk)
  );

  always_ff @(posedge fresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '0;
    end else begin
      for (int k = 0; k < rgn_pkg::CONTEXTS; k++) begin
        if (fresh_set && estimate3_context == 7'(k)) begin
          fresh[k] <= 1'b1;
        end else if (stage4_visit && stage4_context == 7'(k)) begin
          fresh[k] <= 1'b0;
        end
      end
    end
  end

  assign fresh_read = 128'(fresh);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_fresh <= 1'b0;
      stage2_fresh <= 1'b0;
      stage3_fresh <= 1'b0;
    end else begin
      stage1_fresh <= stage0_correction && fresh_read[stage0_context];
      stage2_fresh <= stage1_fresh;
      stage3_fresh <= stage2_fresh;
    end
  end

  // tracker correction
  logic [31:0] state3;
  logic [31:0] corrected3;

  assign state3 = phase_hit3 ? phase_write_data : stage3_state;

  rgn_path_tracker u_tracker (
    .clk             (clk),
    .scan_en         (scan_en),
    .take            (take_symbol),
    .correct         (stage3_correction),
    .symbol          (symbol),
    .weight          (previous2[31:8]),
    .state           (state3),
    .shift_phase     (shift_phase),
    .shift_frequency (shift_frequency),
    .corrected       (corrected3)
  );

  // stage control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_visit <= 1'b0;
      stage1_correction <= 1'b0;
      stage1_estimate <= 1'b0;
      stage2_visit <= 1'b0;
      stage2_correction <= 1'b0;
      stage2_estimate <= 1'b0;
      stage3_visit <= 1'b0;
      stage3_correction <= 1'b0;
      stage4_visit <= 1'b0;
    end else begin
      stage1_visit <= stage0_visit;
      stage1_correction <= stage0_correction;
      stage1_estimate <= stage0_estimate;
      stage2_visit <= stage1_visit;
      stage2_correction <= stage1_correction;
      stage2_estimate <= stage1_estimate;
      stage3_visit <= visit_enabled;
      stage3_correction <= stage2_correction;
      stage4_visit <= stage3_visit;
    end
  end

  // stages 2 and 3 match one cycle ahead, against the next writes
  always_ff @(posedge clk) begin
    phase_hit2 <= phase_write_enable_next && (phase_write_address_next == {1'b0, stage1_context});
    phase_hit3 <= phase_write_enable_next && (phase_write_address_next == {1'b0, stage2_context});
    estimate3_hit2 <= stage2_estimate && !stage1_correction && (stage2_context == stage1_context);
  end

  always_ff @(posedge clk) begin
    stage1_context <= stage0_context;
    stage1_bank <= stage0_bank;
    stage2_context <= stage1_context;
    stage2_bank <= stage1_bank;
    stage3_context <= stage2_context;
    stage3_bank <= stage2_bank;
    stage3_lane <= {stage2_context[2], current2[0]};
    stage3_state <= state2;
    stage4_context <= stage3_context;
    stage4_bank <= stage3_bank;
    stage4_lane <= stage3_lane;
  end

  // phase writes at stage 4
  always_comb begin
    phase_write_enable_next = 1'b0;
    phase_write_address_next = {1'b0, stage3_context};
    phase_write_data_next = '0;
    if (sweep_active) begin
      phase_write_enable_next = 1'b1;
      phase_write_address_next = sweep_address;
    end else if (stage3_visit) begin
      phase_write_enable_next = 1'b1;
      phase_write_data_next = {state3[31:12] + {{8{state3[11]}}, state3[11:0]}, state3[11:0]};
    end else if (stage3_correction) begin
      // with weight zero the correction would write back the state it read,
      // so a fresh context is left as it stands
      phase_write_enable_next = !stage3_fresh;
      phase_write_data_next = corrected3;
    end else if (estimate3_valid && estimate3_zero) begin
      phase_write_enable_next = 1'b1;
      phase_write_address_next = {1'b0, estimate3_context};
    end
  end

  // estimate and weight writes at stage 5
  always_comb begin
    previous_write_enable_next = 1'b0;
    previous_write_address_next = {1'b1, stage4_context};
    previous_write_data_next = {weight, 8'b0};
    current_write_enable_next = 1'b0;
    current_write_address_next = {1'b0, estimate4_context};
    current_write_data_next = estimate4_current;
    if (sweep_active) begin
      previous_write_enable_next = 1'b1;
      previous_write_address_next = sweep_address;
      previous_write_data_next = '0;
      current_write_enable_next = 1'b1;
      current_write_address_next = sweep_address;
      current_write_data_next = '0;
    end else if (stage4_visit) begin
      previous_write_enable_next = 1'b1;
    end else if (estimate4_valid) begin
      previous_write_enable_next = 1'b1;
      previous_write_address_next = {1'b0, estimate4_context};
      previous_write_data_next = estimate4_previous;
      current_write_enable_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_write_enable <= 1'b0;
      previous_write_enable <= 1'b0;
      current_write_enable <= 1'b0;
    end else begin
      phase_write_enable <= phase_write_enable_next;
      previous_write_enable <= previous_write_enable_next;
      current_write_enable <= current_write_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    phase_write_address <= phase_write_address_next;
    phase_write_data <= phase_write_data_next;
    previous_write_address <= previous_write_address_next;
    previous_write_data <= previous_write_data_next;
    current_write_address <= current_write_address_next;
  end

  // The current estimate moves down its three stages once an estimate write, and
  // each stage would otherwise load the same word every cycle. Their clock runs
  // only in a cycle in which one of them takes a new value, and in the sweep and
  // the three cycles in which an estimate passes them, so that they become known
  // in four-state simulation. The sweep opens the gate by itself, so its zero
  // word is left out of the comparison.
  logic current_words_change;
  logic current_words_clk;

  assign current_words_change = {estimate_hold, delay_hold, estimate3_current, estimate4_current}
                             != {estimate3_current, estimate4_current, current_write_data};

  rgn_clock_gate u_current_words_gate (
    .clk         (clk),
    .enable      (current_words_change || stage0_estimate || stage1_estimate || stage2_estimate || sweep_active),
    .test_enable (scan_en),
    .gated_clk   (current_words_clk)
  );

  always_ff @(posedge current_words_clk) begin
    estimate3_current <= {estimate_hold, delay_hold};
    estimate4_current <= estimate3_current;
    current_write_data <= current_write_data_next;
  end

  assign weight_valid = stage4_visit;
  assign weight_bank = stage4_bank;
  assign weight_lane = stage4_lane;

  assign busy = stage0_visit || stage0_correction || stage0_estimate || stage1_visit || stage1_correction || stage1_estimate || stage2_visit || stage2_correction || stage2_estimate || stage3_visit || stage3_correction || stage4_visit || estimate3_valid || estimate4_valid || phase_write_enable || previous_write_enable || current_write_enable;

endmodule
