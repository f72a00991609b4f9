module rgn_sram_2p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [7:0]  bist_a_addr,
  input  logic [31:0] bist_a_data,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic [7:0]  bist_b_addr,
  input  logic [31:0] bist_b_data
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;

  // in test mode the macro is held idle from its bist side, so that shifted data never
  // reaches its enables and the functional pins stay free of test logic
  logic        macro_bist_en;
  logic        macro_a_men;
  logic        macro_a_wen;
  logic        macro_a_ren;
  logic        macro_b_men;
  logic        macro_b_wen;

  assign macro_bist_en = bist_en | test_mode;
  assign macro_a_men = bist_a_men & !test_mode & rst_n;
  assign macro_a_wen = bist_a_wen & !test_mode & rst_n;
  assign macro_a_ren = bist_a_ren & !test_mode & rst_n;
  assign macro_b_men = bist_b_men & !test_mode & rst_n;
  assign macro_b_wen = bist_b_wen & !test_mode & rst_n;

  // while reset is low the enables are held off by its level, since the registers behind them
  // may not have been cleared before the first clock edge
  logic        macro_read;
  logic        macro_write;

  assign macro_read = read_enable & rst_n;
  assign macro_write = write_enable & rst_n;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_read),
    .A_WEN       (1'b0),
    .A_REN       (macro_read),
    .A_ADDR      (read_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_a_men),
    .A_BIST_WEN  (macro_a_wen),
    .A_BIST_REN  (macro_a_ren),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_data),
    .A_BIST_BM   (32'hffff_ffff),
    .B_CLK       (clk),
    .B_MEN       (macro_write),
    .B_WEN       (macro_write),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (write_mask),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (macro_bist_en),
    .B_BIST_MEN  (macro_b_men),
    .B_BIST_WEN  (macro_b_wen),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_data),
    .B_BIST_BM   (32'hffff_ffff)
  );

  // read register at the data pins, shared by function and BIST
  always_ff @(posedge clk) begin
    read_data <= a_dout;
  end

  // the macro has no conflict handling between its ports
  property no_same_address;
    @(posedge clk) disable iff (!rst_n) !(read_enable && write_enable && read_addr == write_addr);
  endproperty
  assert property (no_same_address);

  // no access at the edges before and after a change of bist_en, in reset as well. bist_en is
  // unknown until the first edge in reset, so the check waits until it is known at two edges.
  // A run that starts from random register values has a meaningful history only from its
  // third edge, so the check starts there; this register serves the check alone.
  logic macro_enable;
  logic macro_enable_last;
  logic bist_en_last;
  logic [1:0] history_edges = 2'b00;

  assign macro_enable = macro_read || macro_write || macro_a_men || macro_b_men;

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
