module rgn_rrc_coefficients (
  input  logic [4:0]         step,
  output logic               read,
  output logic signed [10:0] coefficient,
  output logic [5:0]         term_a,
  output logic [5:0]         term_b
);

  localparam logic [5:0] NONE = 6'd0;

  // one signed digit: enable, negative, shift
  function automatic logic [5:0] digit(input logic negative, input logic [3:0] shift);
    return {1'b1, negative, shift};
  endfunction

  // Taps 12 down to 1 and then the centre, as canonical signed digits, two a
  // step. Taps 5, 3 and 1 have three or four digits and take a second step
  // on the same pair, so read marks the first step of a tap, which alone
  // carries the whole coefficient.
  always_comb begin
    case (step)
      5'd1: {read, coefficient, term_a, term_b} = {1'b1, 11'sd2, digit(0, 1), NONE};
      5'd2: {read, coefficient, term_a, term_b} = {1'b1, 11'sd3, digit(0, 2), digit(1, 0)};
      5'd3: {read, coefficient, term_a, term_b} = {1'b1, -11'sd6, digit(1, 3), digit(0, 1)};
      5'd4: {read, coefficient, term_a, term_b} = {1'b1, 11'sd3, digit(0, 2), digit(1, 0)};
      5'd5: {read, coefficient, term_a, term_b} = {1'b1, 11'sd12, digit(0, 4), digit(1, 2)};
      5'd6: {read, coefficient, term_a, term_b} = {1'b1, -11'sd14, digit(1, 4), digit(0, 1)};
      5'd7: {read, coefficient, term_a, term_b} = {1'b1, -11'sd18, digit(1, 4), digit(1, 1)};
      5'd8: {read, coefficient, term_a, term_b} = {1'b1, 11'sd37, digit(0, 5), digit(0, 2)};
      5'd9: {read, coefficient, term_a, term_b} = {1'b0, 11'sd0, digit(0, 0), NONE};
      5'd10: {read, coefficient, term_a, term_b} = {1'b1, 11'sd24, digit(0, 5), digit(1, 3)};
      5'd11: {read, coefficient, term_a, term_b} = {1'b1, -11'sd87, digit(1, 7), digit(0, 5)};
      5'd12: {read, coefficient, term_a, term_b} = {1'b0, 11'sd0, digit(0, 3), digit(0, 0)};
      5'd13: {read, coefficient, term_a, term_b} = {1'b1, -11'sd28, digit(1, 5), digit(0, 2)};
      5'd14: {read, coefficient, term_a, term_b} = {1'b1, 11'sd302, digit(0, 8), digit(0, 6)};
      5'd15: {read, coefficient, term_a, term_b} = {1'b0, 11'sd0, digit(1, 4), digit(1, 1)};
      5'd16: {read, coefficient, term_a, term_b} = {1'b1, 11'sd512, digit(0, 9), NONE};
      default: {read, coefficient, term_a, term_b} = {1'b0, 11'sd0, NONE, NONE};
    endcase
  end

endmodule
