module rgn_top_clocks (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic test_clk,
  input  logic test_mode,
  output logic core_clock,
  output logic core_reset_n,
  output logic fabric_clock,
  output logic fabric_reset_n
);

  // both trees take the test clock in shift mode
  rgn_clock_mux u_core_mux (
    .clk_func    (core_clk),
    .clk_test    (test_clk),
    .select_test (test_mode),
    .clk_out     (core_clock)
  );

  rgn_clock_mux u_fabric_mux (
    .clk_func    (fabric_clk),
    .clk_test    (test_clk),
    .select_test (test_mode),
    .clk_out     (fabric_clock)
  );

  // reset release
  rgn_reset_sync u_core_reset (
    .clk        (core_clock),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_n)
  );

  rgn_reset_sync u_fabric_reset (
    .clk        (fabric_clock),
    .rst_n      (fabric_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (fabric_reset_n)
  );

endmodule
