module rgn_path_tracker (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        take,
  input  logic        correct,
  input  logic [47:0] symbol,
  input  logic [23:0] weight,
  input  logic [31:0] state,
  input  logic [4:0]  shift_phase,
  input  logic [4:0]  shift_frequency,
  output logic [31:0] corrected
);

  // despread symbol against its decision, formed while the context is read
  logic [47:0] symbol_hold;
  logic signed [15:0] symbol_i;
  logic signed [15:0] symbol_q;
  logic signed [7:0] decision_i;
  logic signed [7:0] decision_q;
  logic signed [15:0] hold_i;
  logic signed [15:0] hold_q;
  logic symbol_clk;

  rgn_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    symbol_hold <= symbol;
  end

  assign symbol_i = symbol_hold[47:32];
  assign symbol_q = symbol_hold[31:16];
  assign decision_i = symbol_hold[15:8];
  assign decision_q = symbol_hold[7:0];

  always_ff @(posedge clk) begin
    hold_i <= 16'((26'(symbol_i * decision_i) + 26'(symbol_q * decision_q) + 26'sd256) >>> 9);
    hold_q <= 16'((26'(symbol_q * decision_i) - 26'(symbol_i * decision_q) + 26'sd256) >>> 9);
  end

  // phase error against the stored weight
  logic signed [11:0] weight_i;
  logic signed [11:0] weight_q;
  logic signed [28:0] phase_error;

  assign weight_i = weight[23:12];
  assign weight_q = weight[11:0];

  always_ff @(posedge clk) begin
    phase_error <= 29'(hold_q * weight_i) - 29'(hold_i * weight_q);
  end

  // Error and state are held at zero outside a correction, so that the shifts and
  // adders stay still while the weight reads move the error. The phase write takes
  // their result only from a correction, so synthesis would fold the hold away
  // unless both words are kept.
  (* keep *) logic signed [28:0] isolated_error;
  (* keep *) logic [31:0] isolated_state;

  assign isolated_error = correct ? phase_error : '0;
  assign isolated_state = correct ? state : '0;

  // rounded shifts, folded into the carry of the update adders
  logic signed [29:0] doubled;
  logic [20:0] scaled_phase;
  logic signed [29:0] scaled_frequency;
  logic step_large;
  logic [19:0] phase;
  logic signed [11:0] frequency;
  logic signed [13:0] frequency_sum;
  logic [19:0] phase_next;
  logic signed [11:0] frequency_next;

  assign doubled = {isolated_error, 1'b0};
  assign scaled_phase = 21'(doubled >>> shift_phase);
  assign scaled_frequency = doubled >>> shift_frequency;
  assign phase = isolated_state[31:12];
  assign frequency = isolated_state[11:0];

  assign phase_next = phase + scaled_phase[20:1] + 20'(scaled_phase[0]);

  // a step beyond 13 bits saturates the frequency whatever it was, so it
  // is detected beside the adder rather than clamped ahead of it
  assign step_large = (scaled_frequency[29] && !(&scaled_frequency[28:13])) || (!scaled_frequency[29] && (|scaled_frequency[28:13]));
  assign frequency_sum = 14'(frequency) + 14'($signed(scaled_frequency[13:1])) + 14'(scaled_frequency[0]);

  always_comb begin
    if (step_large) begin
      frequency_next = scaled_frequency[29] ? -12'sd2048 : 12'sd2047;
    end else if (frequency_sum > 14'sd2047) begin
      frequency_next = 12'sd2047;
    end else if (frequency_sum < -14'sd2048) begin
      frequency_next = -12'sd2048;
    end else begin
      frequency_next = frequency_sum[11:0];
    end
  end

  assign corrected = {phase_next, frequency_next};

endmodule
