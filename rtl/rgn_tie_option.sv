module rgn_tie_option #(
  parameter logic VALUE = 1'b0,
  // the value that the pair was laid out for; a later revision takes the other cell's output,
  // which changes only metal and vias
  parameter logic LAID = VALUE
) (
  output logic value
);

  // the cell of the laid-out value and the one of the other value, side by side
  logic laid;
  logic other;

  if (LAID) begin : g_high
    (* dont_touch = "true" *) sg13g2_tiehi u_tie (
      .L_HI (laid)
    );
    (* dont_touch = "true" *) sg13g2_tielo u_other (
      .L_LO (other)
    );
  end else begin : g_low
    (* dont_touch = "true" *) sg13g2_tielo u_tie (
      .L_LO (laid)
    );
    (* dont_touch = "true" *) sg13g2_tiehi u_other (
      .L_HI (other)
    );
  end

  assign value = (VALUE == LAID) ? laid : other;

endmodule
