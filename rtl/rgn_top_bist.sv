module rgn_top_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        begin_run,
  input  logic        done_clear,

  input  logic [3:0]  path_done,
  input  logic [4:0]  path_fail [4],
  output logic        path_start,

  output logic        bank_start,
  input  logic        bank_finished,
  input  logic [3:0]  bank_fail,

  output logic        active,
  output logic        finish,
  output logic        done,
  output logic [23:0] fail_hold
);

  logic       running;
  logic [3:0] path_done_q;
  logic [4:0] path_fail_q [4];
  logic [3:0] path_low;
  logic [3:0] path_finished;
  logic       run_clk;

  assign active = running || begin_run;

  // The partitions' results change only at the start and end of a run, so these
  // registers and the start pulses are clocked only in a cycle in which one of
  // them takes a new value.
  logic results_change;
  logic results_clk;

  assign results_change = {path_done, path_fail[3], path_fail[2], path_fail[1], path_fail[0],
                           begin_run && !running, begin_run && !running}
                       != {path_done_q, path_fail_q[3], path_fail_q[2], path_fail_q[1], path_fail_q[0],
                           path_start, bank_start};

  rgn_clock_gate u_results_gate (
    .clk         (clk),
    .enable      (results_change || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (results_clk)
  );

  // partition results
  always_ff @(posedge results_clk or negedge rst_n) begin
    if (!rst_n) begin
      path_done_q <= '0;
      for (int p = 0; p < 4; p++) begin
        path_fail_q[p] <= '0;
      end
    end else begin
      path_done_q <= path_done;
      for (int p = 0; p < 4; p++) begin
        path_fail_q[p] <= path_fail[p];
      end
    end
  end

  // the done of the previous run counts only after it has fallen
  for (genvar p = 0; p < 4; p++) begin : g_path
    assign path_finished[p] = path_low[p] && path_done_q[p];
  end

  assign finish = running && bank_finished && (&path_finished);

  always_ff @(posedge results_clk or negedge rst_n) begin
    if (!rst_n) begin
      path_start <= 1'b0;
      bank_start <= 1'b0;
    end else begin
      path_start <= begin_run && !running;
      bank_start <= begin_run && !running;
    end
  end

  // run state and result
  rgn_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (active || done_clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      path_low <= '0;
      done <= 1'b0;
    end else begin
      if (begin_run && !running) begin
        running <= 1'b1;
        done <= 1'b0;
        path_low <= '0;
      end else if (finish) begin
        running <= 1'b0;
        done <= 1'b1;
      end else if (running) begin
        path_low <= path_low | ~path_done_q;
      end else if (done_clear) begin
        done <= 1'b0;
      end
    end
  end

  // held for the fabric, which takes it once done is seen there
  always_ff @(posedge run_clk) begin
    if (finish) begin
      fail_hold <= {bank_fail, path_fail_q[3], path_fail_q[2], path_fail_q[1], path_fail_q[0]};
    end
  end

endmodule
