module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

// A macro port acts only on the pins that its enable selects, and its read data
// depends on nothing else. The proofs cut each port at these pins, so that both
// copies share its read data and must drive the same selected pins. The instance
// is kept, since a port whose read data nothing uses would otherwise be dropped
// with its write pins.
(* blackbox *)
module proof_macro_pins (
  input  logic        bist_select,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic        delay,
  input  logic [7:0]  address,
  input  logic [31:0] data,
  input  logic [31:0] mask,
  output logic [31:0] data_out
);
endmodule

module proof_macro_port (
  input  logic        bist_select,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic        delay,
  input  logic [7:0]  address,
  input  logic [31:0] data,
  input  logic [31:0] mask,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_data,
  input  logic [31:0] bist_mask,
  output logic [31:0] data_out
);

  logic        selected_enable;
  logic        selected_write;
  logic [31:0] selected_mask;

  assign selected_enable = bist_select ? bist_enable : enable;
  assign selected_write = selected_enable && (bist_select ? bist_write : write);
  assign selected_mask = selected_write ? (bist_select ? bist_mask : mask) : '0;

  (* keep *) proof_macro_pins u_pins (
    .bist_select (bist_select),
    .enable      (selected_enable),
    .write       (selected_write),
    .read        (selected_enable && (bist_select ? bist_read : read)),
    .delay       (selected_enable ? delay : 1'b1),
    .address     (selected_enable ? (bist_select ? bist_address : address) : '0),
    .data        ((bist_select ? bist_data : data) & selected_mask),
    .mask        (selected_mask),
    .data_out    (data_out)
  );

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  proof_macro_port u_a (
    .bist_select  (A_BIST_EN),
    .enable       (A_MEN),
    .write        (A_WEN),
    .read         (A_REN),
    .delay        (A_DLY),
    .address      (A_ADDR),
    .data         (A_DIN),
    .mask         (A_BM),
    .bist_enable  (A_BIST_MEN),
    .bist_write   (A_BIST_WEN),
    .bist_read    (A_BIST_REN),
    .bist_address (A_BIST_ADDR),
    .bist_data    (A_BIST_DIN),
    .bist_mask    (A_BIST_BM),
    .data_out     (A_DOUT)
  );

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  proof_macro_port u_a (
    .bist_select  (A_BIST_EN),
    .enable       (A_MEN),
    .write        (A_WEN),
    .read         (A_REN),
    .delay        (A_DLY),
    .address      (A_ADDR),
    .data         (A_DIN),
    .mask         (A_BM),
    .bist_enable  (A_BIST_MEN),
    .bist_write   (A_BIST_WEN),
    .bist_read    (A_BIST_REN),
    .bist_address (A_BIST_ADDR),
    .bist_data    (A_BIST_DIN),
    .bist_mask    (A_BIST_BM),
    .data_out     (A_DOUT)
  );

  proof_macro_port u_b (
    .bist_select  (B_BIST_EN),
    .enable       (B_MEN),
    .write        (B_WEN),
    .read         (B_REN),
    .delay        (B_DLY),
    .address      (B_ADDR),
    .data         (B_DIN),
    .mask         (B_BM),
    .bist_enable  (B_BIST_MEN),
    .bist_write   (B_BIST_WEN),
    .bist_read    (B_BIST_REN),
    .bist_address (B_BIST_ADDR),
    .bist_data    (B_BIST_DIN),
    .bist_mask    (B_BIST_BM),
    .data_out     (B_DOUT)
  );

endmodule
