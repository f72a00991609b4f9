module rgn_top_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 4,
  parameter bit EVICT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER = $clog2(DEPTH);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;
  logic               full;
  logic               take;
  logic               move;
  logic               pointer_clk;

  assign head_valid = count != '0;
  assign head_data = entry[read_pointer];

  // A push into a full store of the evicting kind drops the oldest entry, whose place it takes.
  assign full = count == (POINTER+1)'(DEPTH);
  assign take = (pop && head_valid) || (EVICT && push && full);

  // pointers and count
  assign move = clear || push || take;

  rgn_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (move || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER+1)'(push) - (POINTER+1)'(take);
    end
  end

  // entries load through their own clock gates
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    rgn_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[index] = value;
  end

  if (!EVICT) begin : g_no_overflow
    property no_push_when_full;
      @(posedge clk) disable iff (!rst_n) !(push && full && !clear && !take);
    endproperty
    assert property (no_push_when_full);
  end

endmodule
