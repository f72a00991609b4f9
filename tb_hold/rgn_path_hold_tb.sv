`timescale 1ns/1ps

module rgn_path_hold_tb;

  localparam int MACROS = 5;
  localparam int PINS = 12;
  localparam int WORDS = 256;
  // ten edges cover the 60 ns minimum reset at the core clock
  localparam int RESET_EDGES = 10;
  localparam int RUN_EDGES = WORDS + 64;
  localparam real SYNCHRONISER_DELAY = 0.2;

  real period_ns = 6.51;
  bit test_mode_run = 0;

  // the reset starts low without a falling edge, as the partition sees it when the top's
  // synchroniser starts at 0
  logic core_clk = 0;
  logic core_rst_n = 1'b0;

  logic         chip_valid = 0;
  logic         chip_ready;
  logic [39:0]  chip_data = 0;
  logic         sym_valid = 0;
  logic         sym_ready;
  logic [63:0]  sym_data = 0;
  logic         est_valid = 0;
  logic         est_ready;
  logic [63:0]  est_data = 0;
  logic         sum_valid;
  logic [127:0] sum_data;
  logic         time_start = 0;
  logic [11:0]  time_chip = 0;
  logic         time_parity = 0;
  logic         cfg_enable = 0;
  logic [4:0]   cfg_kp = 0;
  logic [4:0]   cfg_ki = 0;
  logic         bist_start = 0;
  logic         bist_done;
  logic [4:0]   bist_fail;
  logic         run_ready;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [2:0]   scan_in = 0;
  logic [2:0]   scan_out;

  rgn_path dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .chip_valid  (chip_valid),
    .chip_ready  (chip_ready),
    .chip_data   (chip_data),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_data    (sym_data),
    .est_valid   (est_valid),
    .est_ready   (est_ready),
    .est_data    (est_data),
    .sum_valid   (sum_valid),
    .sum_data    (sum_data),
    .time_start  (time_start),
    .time_chip   (time_chip),
    .time_parity (time_parity),
    .cfg_enable  (cfg_enable),
    .cfg_kp      (cfg_kp),
    .cfg_ki      (cfg_ki),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .run_ready   (run_ready),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // enable pins of every macro, in the order of the names below
`define MACRO_ENABLES(name) \
  dut.name.u_macro.A_MEN, dut.name.u_macro.A_WEN, dut.name.u_macro.A_REN, \
  dut.name.u_macro.B_MEN, dut.name.u_macro.B_WEN, dut.name.u_macro.B_REN, \
  dut.name.u_macro.A_BIST_MEN, dut.name.u_macro.A_BIST_WEN, dut.name.u_macro.A_BIST_REN, \
  dut.name.u_macro.B_BIST_MEN, dut.name.u_macro.B_BIST_WEN, dut.name.u_macro.B_BIST_REN

  logic [MACROS-1:0][PINS-1:0] enables;

  assign enables[0] = {`MACRO_ENABLES(u_ctx_phase)};
  assign enables[1] = {`MACRO_ENABLES(u_ctx_est_prev)};
  assign enables[2] = {`MACRO_ENABLES(u_ctx_est_curr)};
  assign enables[3] = {`MACRO_ENABLES(u_chip_even)};
  assign enables[4] = {`MACRO_ENABLES(u_chip_odd)};

`undef MACRO_ENABLES

  string macro_names [MACROS] = '{"u_ctx_phase", "u_ctx_est_prev", "u_ctx_est_curr", "u_chip_even",
                                  "u_chip_odd"};
  string pin_names [PINS] = '{"A_MEN", "A_WEN", "A_REN", "B_MEN", "B_WEN", "B_REN", "A_BIST_MEN",
                              "A_BIST_WEN", "A_BIST_REN", "B_BIST_MEN", "B_BIST_WEN", "B_BIST_REN"};
  localparam int B_MEN_BIT = PINS - 1 - 3;
  localparam int B_WEN_BIT = PINS - 1 - 4;

  // the values that the macros see at each rising edge
  clocking edge_sample @(posedge core_clk);
    input enables;
    input core_rst_n;
  endclocking

  // results
  int edge_count = 0;
  int low_edges = 0;
  int high_edges = 0;
  int errors = 0;
  int message_limit = 40;
  int sweep_writes [MACROS];

  function automatic void fail(input string message);
    errors++;
    if (errors <= message_limit)
      $display("ERROR edge %0d: %s", edge_count, message);
    else if (errors == message_limit + 1)
      $display("ERROR further errors not shown");
  endfunction

  function automatic string pin_path(input int macro, input int pin);
    return $sformatf("%s.u_macro.%s", macro_names[macro], pin_names[PINS - 1 - pin]);
  endfunction

  // pin checks at every edge
  always @(edge_sample) begin
    logic [PINS-1:0] pins;
    edge_count++;
    for (int macro = 0; macro < MACROS; macro++) begin
      pins = edge_sample.enables[macro];
      for (int pin = PINS - 1; pin >= 0; pin--) begin
        if (edge_sample.core_rst_n !== 1'b1 && pins[pin] !== 1'b0)
          fail($sformatf("%s is %b while core_rst_n is low", pin_path(macro, pin), pins[pin]));
        else if (edge_sample.core_rst_n === 1'b1 && high_edges == 0 && pins[pin] !== 1'b0)
          fail($sformatf("%s is %b in the first cycle after core_rst_n rose", pin_path(macro, pin), pins[pin]));
        else if (edge_sample.core_rst_n === 1'b1 && $isunknown(pins[pin]))
          fail($sformatf("%s is %b after reset", pin_path(macro, pin), pins[pin]));
      end
      if (edge_sample.core_rst_n === 1'b1 && pins[B_MEN_BIT] === 1'b1 && pins[B_WEN_BIT] === 1'b1)
        sweep_writes[macro]++;
    end
    if (edge_sample.core_rst_n === 1'b1)
      high_edges++;
    else
      low_edges++;
  end

  // clock
  initial begin
    if ($test$plusargs("test_mode")) begin
      test_mode_run = 1;
      period_ns = 40.0;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    test_mode = test_mode_run;
    forever begin
      #(period_ns / 2.0);
      core_clk = !core_clk;
    end
  end

  // reset and run
  initial begin
    #(period_ns / 4.0);
    $display("hold of the macro enables, test_mode %0d, clock period %0.3f ns", test_mode_run, period_ns);
    repeat (RESET_EDGES) @(posedge core_clk);

    // in test mode the reset reaches the partition without its synchroniser, so it is released
    // between edges; otherwise the synchroniser's output rises one clock-to-output delay after
    // an edge, which also keeps the release clear of that edge in a two-state simulator
    if (test_mode_run)
      @(negedge core_clk);
    else
      #(SYNCHRONISER_DELAY);
    core_rst_n = 1'b1;
    repeat (RUN_EDGES) @(posedge core_clk);
    #(period_ns / 4.0);
    finish_run();
  end

  task automatic finish_run();
    if (low_edges < RESET_EDGES)
      fail($sformatf("%0d edges were checked with core_rst_n low, not %0d", low_edges, RESET_EDGES));
    if (high_edges < RUN_EDGES)
      fail($sformatf("%0d edges were checked after the release, not %0d", high_edges, RUN_EDGES));

    // the sweep shows that the gates open again once the reset ends
    for (int macro = 0; macro < MACROS; macro++)
      if (sweep_writes[macro] != WORDS)
        fail($sformatf("%s saw %0d sweep writes on port B after reset, not %0d", macro_names[macro],
                       sweep_writes[macro], WORDS));
    if (run_ready !== 1'b1)
      fail($sformatf("run_ready is %b %0d edges after the release", run_ready, RUN_EDGES));

    $display("checked %0d edges with core_rst_n low and %0d after it rose", low_edges, high_edges);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #1;
    #((RESET_EDGES + RUN_EDGES + 100) * period_ns);
    fail("watchdog: the run did not reach its last edge");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
