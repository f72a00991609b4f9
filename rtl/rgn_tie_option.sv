module rgn_tie_option #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  // the cell of the other value stays unconnected beside the used one
  logic other;

  if (VALUE) begin : g_high
    sg13g2_tiehi u_tie (
      .L_HI (value)
    );
    (* dont_touch = "true" *) sg13g2_tielo u_other (
      .L_LO (other)
    );
  end else begin : g_low
    sg13g2_tielo u_tie (
      .L_LO (value)
    );
    (* dont_touch = "true" *) sg13g2_tiehi u_other (
      .L_HI (other)
    );
  end

endmodule
