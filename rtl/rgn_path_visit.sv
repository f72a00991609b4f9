module rgn_path_visit (
  input  logic        clk,
  input  logic [9:0]  phase,
  input  logic [23:0] previous,
  input  logic [23:0] current,
  input  logic        parity_match,
  input  logic [9:0]  alpha,
  output logic [23:0] weight
);

  // interpolation product
  logic signed [11:0] previous_i;
  logic signed [11:0] previous_q;
  logic signed [11:0] current_i;
  logic signed [11:0] current_q;
  logic signed [10:0] alpha_signed;
  logic signed [23:0] slope_i;
  logic signed [23:0] slope_q;

  assign previous_i = previous[23:12];
  assign previous_q = previous[11:0];
  assign current_i = current[23:12];
  assign current_q = current[11:0];
  assign alpha_signed = {1'b0, alpha};

  logic signed [11:0] slope3_i;
  logic signed [11:0] slope3_q;
  logic signed [11:0] previous3_i;
  logic signed [11:0] previous3_q;
  logic [23:0] current3;
  logic parity3;
  logic [9:0] phase3;

  assign slope_i = 24'(current_i * alpha_signed) - 24'(previous_i * alpha_signed) + 24'sd512;
  assign slope_q = 24'(current_q * alpha_signed) - 24'(previous_q * alpha_signed) + 24'sd512;

  always_ff @(posedge clk) begin
    slope3_i <= 12'(slope_i >>> 10);
    slope3_q <= 12'(slope_q >>> 10);
    previous3_i <= previous_i;
    previous3_q <= previous_q;
    current3 <= current;
    parity3 <= parity_match;
    phase3 <= phase;
  end

  // interpolated estimate
  logic [11:0] estimate_i;
  logic [11:0] estimate_q;
  logic [23:0] estimate3;

  // the interpolated value lies between the two estimates, so 12 bits hold it
  assign estimate_i = previous3_i + slope3_i;
  assign estimate_q = previous3_q + slope3_q;
  assign estimate3 = parity3 ? {estimate_i, estimate_q} : current3;

  // phasor from the quarter-wave table
  logic [10:0] sine;
  logic [10:0] cosine;
  logic signed [11:0] phasor_cos;
  logic signed [11:0] phasor_sin;

  rgn_sine_rom u_rom (
    .index  (phase3[7:0]),
    .sine   (sine),
    .cosine (cosine)
  );

  always_comb begin
    case (phase3[9:8])
      2'd0: begin
        phasor_cos = 12'(cosine);
        phasor_sin = 12'(sine);
      end
      2'd1: begin
        phasor_cos = -12'(sine);
        phasor_sin = 12'(cosine);
      end
      2'd2: begin
        phasor_cos = -12'(cosine);
        phasor_sin = -12'(sine);
      end
      default: begin
        phasor_cos = 12'(sine);
        phasor_sin = -12'(cosine);
      end
    endcase
  end

  logic signed [11:0] estimate4_i;
  logic signed [11:0] estimate4_q;
  logic signed [11:0] cos4;
  logic signed [11:0] sin4;

  always_ff @(posedge clk) begin
    estimate4_i <= estimate3[23:12];
    estimate4_q <= estimate3[11:0];
    cos4 <= phasor_cos;
    sin4 <= phasor_sin;
  end

  // weight
  logic signed [13:0] rounded_i;
  logic signed [13:0] rounded_q;
  logic [11:0] weight_i;
  logic [11:0] weight_q;

  assign rounded_i = 14'((25'(estimate4_i * cos4) - 25'(estimate4_q * sin4) + 25'sd1024) >>> 11);
  assign rounded_q = 14'((25'(estimate4_i * sin4) + 25'(estimate4_q * cos4) + 25'sd1024) >>> 11);

  always_comb begin
    if (rounded_i > 14'sd2047) begin
      weight_i = 12'h7ff;
    end else if (rounded_i < -14'sd2048) begin
      weight_i = 12'h800;
    end else begin
      weight_i = rounded_i[11:0];
    end
    if (rounded_q > 14'sd2047) begin
      weight_q = 12'h7ff;
    end else if (rounded_q < -14'sd2048) begin
      weight_q = 12'h800;
    end else begin
      weight_q = rounded_q[11:0];
    end
  end

  assign weight = {weight_i, weight_q};

endmodule
