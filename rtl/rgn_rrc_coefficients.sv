module rgn_rrc_coefficients (
  input  logic [3:0]         tap,
  output logic signed [10:0] coefficient
);

  always_comb begin
    case (tap)
      4'd0: coefficient = 11'sd512;
      4'd1: coefficient = 11'sd302;
      4'd2: coefficient = -11'sd28;
      4'd3: coefficient = -11'sd87;
      4'd4: coefficient = 11'sd24;
      4'd5: coefficient = 11'sd37;
      4'd6: coefficient = -11'sd18;
      4'd7: coefficient = -11'sd14;
      4'd8: coefficient = 11'sd12;
      4'd9: coefficient = 11'sd3;
      4'd10: coefficient = -11'sd6;
      4'd11: coefficient = 11'sd3;
      4'd12: coefficient = 11'sd2;
      default: coefficient = 11'sd0;
    endcase
  end

endmodule
