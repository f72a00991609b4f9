module rgn_top_splitter #(
  parameter int WIDTH = 64,
  parameter int SELECT_LSB = 62
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             open_next,

  input  logic             port_valid,
  output logic             port_ready,
  input  logic [WIDTH-1:0] port_data,

  output logic [3:0]       path_valid,
  input  logic [3:0]       path_ready,
  output logic [WIDTH-1:0] path_data [4]
);

  logic             port_head_valid;
  logic [WIDTH-1:0] port_head_data;
  logic             port_has_space;
  logic             port_push;
  logic             port_pop;
  logic [1:0]       target;
  logic [3:0]       path_has_space;
  logic [3:0]       path_push;
  logic [3:0]       path_pop;
  logic             port_space_next;

  // port queue
  assign port_push = port_valid && port_ready;
  assign target = port_head_data[SELECT_LSB +: 2];
  assign port_pop = port_head_valid && path_has_space[target];

  rgn_top_queue #(
    .WIDTH (WIDTH)
  ) u_port_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (!open_next),
    .push       (port_push),
    .push_data  (port_data),
    .pop        (port_pop),
    .head_valid (port_head_valid),
    .head_data  (port_head_data),
    .has_space  (port_has_space)
  );

  // ready from a register, set for a queue that holds at most one beat next cycle
  assign port_space_next = !port_head_valid || port_pop || (!port_push && port_has_space);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= open_next && port_space_next;
    end
  end

  // partition queues
  for (genvar p = 0; p < 4; p++) begin : g_path
    assign path_push[p] = port_pop && (target == 2'(p));
    assign path_pop[p] = path_valid[p] && path_ready[p];

    rgn_top_queue #(
      .WIDTH (WIDTH)
    ) u_path_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .clear      (!open_next),
      .push       (path_push[p]),
      .push_data  (port_head_data),
      .pop        (path_pop[p]),
      .head_valid (path_valid[p]),
      .head_data  (path_data[p]),
      .has_space  (path_has_space[p])
    );
  end

endmodule
