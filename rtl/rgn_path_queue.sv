module rgn_path_queue #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             open_now,
  input  logic             open_next,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             pop,
  output logic             head_eligible,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] count_next;
  logic was_occupied;
  logic push;

  assign push = in_valid && in_ready;

  always_comb begin
    count_next = count;
    if (!open_now) begin
      count_next = '0;
    end else if (push && !pop) begin
      count_next = count + 3'd1;
    end else if (pop && !push) begin
      count_next = count - 3'd1;
    end
  end

  // pointers and occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      was_occupied <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      was_occupied <= (count != 3'd0);
      in_ready <= open_next && (count_next < 3'(DEPTH));
      if (!open_now) begin
        read_pointer <= write_pointer;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 2'd1;
        end
      end
    end
  end

  // entries load straight from the port through their own clock gates
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic load;
    logic entry_clk;

    assign load = push && (write_pointer == 2'(index));

    rgn_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[index] = value;
  end

  // a beat is eligible from the second cycle after it entered
  assign head_eligible = open_now && (count != 3'd0) && was_occupied;
  assign head_data = entry[read_pointer];

endmodule
