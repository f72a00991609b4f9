module rgn_path_tracker (
  input  logic        clk,
  input  logic        take,
  input  logic [47:0] symbol,
  input  logic [23:0] weight,
  input  logic [31:0] state,
  input  logic [4:0]  shift_phase,
  input  logic [4:0]  shift_frequency,
  output logic [31:0] corrected
);

  // despread symbol against its decision
  logic signed [15:0] symbol_i;
  logic signed [15:0] symbol_q;
  logic signed [7:0] decision_i;
  logic signed [7:0] decision_q;
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;
  logic signed [15:0] hold_i;
  logic signed [15:0] hold_q;

  assign symbol_i = symbol[47:32];
  assign symbol_q = symbol[31:16];
  assign decision_i = symbol[15:8];
  assign decision_q = symbol[7:0];
  always_ff @(posedge clk) begin
    rounded_i <= 16'((26'(symbol_i * decision_i) + 26'(symbol_q * decision_q) + 26'sd256) >>> 9);
    rounded_q <= 16'((26'(symbol_q * decision_i) - 26'(symbol_i * decision_q) + 26'sd256) >>> 9);
  end

  always_ff @(posedge clk) begin
    if (take) begin
      hold_i <= rounded_i;
      hold_q <= rounded_q;
    end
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

  // rounded shifts, folded into the carry of the update adders
  logic signed [29:0] doubled;
  logic [20:0] scaled_phase;
  logic signed [29:0] scaled_frequency;
  logic signed [12:0] step_frequency;
  logic [19:0] phase;
  logic signed [11:0] frequency;
  logic signed [13:0] frequency_sum;
  logic [19:0] phase_next;
  logic signed [11:0] frequency_next;

  assign doubled = {phase_error, 1'b0};
  assign scaled_phase = 21'(doubled >>> shift_phase);
  assign scaled_frequency = doubled >>> shift_frequency;
  assign phase = state[31:12];
  assign frequency = state[11:0];

  assign phase_next = phase + scaled_phase[20:1] + 20'(scaled_phase[0]);

  // a step beyond 13 bits saturates the frequency anyway
  always_comb begin
    if (scaled_frequency[29] && !(&scaled_frequency[28:13])) begin
      step_frequency = -13'sd4096;
    end else if (!scaled_frequency[29] && (|scaled_frequency[28:13])) begin
      step_frequency = 13'sd4095;
    end else begin
      step_frequency = scaled_frequency[13:1];
    end
  end

  assign frequency_sum = 14'(frequency) + 14'(step_frequency) + 14'(scaled_frequency[0]);

  always_comb begin
    if (frequency_sum > 14'sd2047) begin
      frequency_next = 12'sd2047;
    end else if (frequency_sum < -14'sd2048) begin
      frequency_next = -12'sd2048;
    end else begin
      frequency_next = frequency_sum[11:0];
    end
  end

  assign corrected = {phase_next, frequency_next};

endmodule
