module rgn_top_queue #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             has_space
);

  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic             head_keep;
  logic             head_load_tail;
  logic             head_load_push;
  logic             tail_load_push;
  logic             head_clk;
  logic             tail_clk;

  assign has_space = !tail_valid;

  assign head_keep = head_valid && !pop;
  assign head_load_tail = tail_valid && (pop || !head_valid);
  assign head_load_push = push && !head_keep && !head_load_tail;
  assign tail_load_push = push && !head_load_push;

  // flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (clear) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_keep || head_load_tail || head_load_push;
      tail_valid <= tail_load_push || (tail_valid && !head_load_tail);
    end
  end

  // data, each register on its own clock gate
  rgn_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load_tail || head_load_push),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  rgn_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load_push),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_load_tail ? tail_data : push_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= push_data;
  end

endmodule
