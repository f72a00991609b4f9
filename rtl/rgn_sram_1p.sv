module rgn_sram_1p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [7:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_data
);

  logic [31:0] dout;
  logic        enable;

  assign enable = read_enable | write_enable;

  // in test mode the macro is held idle from its bist side, so that shifted data never
  // reaches its enables and the functional pins stay free of test logic
  logic        macro_bist_en;
  logic        macro_men;
  logic        macro_wen;
  logic        macro_ren;

  assign macro_bist_en = bist_en | test_mode;
  assign macro_men = bist_men & !test_mode;
  assign macro_wen = bist_wen & !test_mode;
  assign macro_ren = bist_ren & !test_mode;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (32'hffff_ffff),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_men),
    .A_BIST_WEN  (macro_wen),
    .A_BIST_REN  (macro_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (32'hffff_ffff)
  );

  always_ff @(posedge clk) begin
    read_data <= dout;
  end

  property one_access;
    @(posedge clk) disable iff (!rst_n) !(read_enable && write_enable);
  endproperty
  assert property (one_access);

  // no access at the edges before and after a change of bist_en, in reset as well. bist_en is
  // unknown until the first edge in reset, so the check waits until it is known at two edges.
  // A run that starts from random register values has a meaningful history only from its
  // third edge, so the check starts there; this register serves the check alone.
  logic macro_enable;
  logic macro_enable_last;
  logic bist_en_last;
  logic [1:0] history_edges = 2'b00;

  assign macro_enable = enable || macro_men;

  always_ff @(posedge clk) begin
    bist_en_last <= macro_bist_en;
    macro_enable_last <= macro_enable;
    history_edges <= {history_edges[0], 1'b1};
  end

  property quiet_around_bist_change;
    @(posedge clk) (history_edges[1] && !$isunknown({macro_bist_en, bist_en_last})
                    && macro_bist_en != bist_en_last)
                   |-> !macro_enable && !macro_enable_last;
  endproperty
  assert property (quiet_around_bist_change);

endmodule
