module rgn_path_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_start,
  input  logic        idle,
  input  logic [31:0] read_data [5],
  output logic        bist_en,
  output logic        port_a_enable,
  output logic        port_a_write,
  output logic        port_a_read,
  output logic [7:0]  port_a_address,
  output logic [31:0] port_a_data,
  output logic        port_b_enable,
  output logic [7:0]  port_b_address,
  output logic [31:0] port_b_data,
  output logic        sweep_active,
  output logic [7:0]  sweep_address,
  output logic        running,
  output logic        running_next,
  output logic        run_ready,
  output logic        bist_done,
  output logic [4:0]  bist_fail
);

  typedef enum logic [2:0] {
    SWEEP,
    RUN,
    DRAIN,
    ENTER,
    MARCH,
    LEAVE
  } state_t;

  state_t state;
  state_t state_next;
  logic [1:0] guard;
  logic [7:0] address;
  logic [2:0] element;
  logic step;
  logic pass;
  logic after_test;
  logic compare1;
  logic compare2;

  // march c- elements: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  logic is_read;
  logic is_write;
  logic descending;
  logic write_ones;
  logic expect_ones;
  logic last_address;
  logic element_done;

  assign is_read = (element != 3'd0) && !step;
  assign is_write = (element == 3'd0) || ((element != 3'd5) && step);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign write_ones = (element == 3'd1) || (element == 3'd3);
  assign expect_ones = (element == 3'd2) || (element == 3'd4);
  assign last_address = (address == 8'd255);
  assign element_done = last_address && (step || (element == 3'd0) || (element == 3'd5));

  always_comb begin
    state_next = state;
    case (state)
      SWEEP: begin
        if (bist_start) begin
          state_next = DRAIN;
        end else if (address == 8'd255) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (bist_start) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (idle) begin
          state_next = ENTER;
        end
      end
      ENTER: begin
        if (guard == 2'd3) begin
          state_next = MARCH;
        end
      end
      MARCH: begin
        if (pass && (element == 3'd5) && element_done) begin
          state_next = LEAVE;
        end
      end
      default: begin
        if (guard == 2'd3) begin
          state_next = SWEEP;
        end
      end
    endcase
  end

  // The control registers hold while the partition runs, so they share a clock
  // gate. The state itself only repeats RUN in those cycles.
  logic control_load;
  logic control_clk;

  assign control_load = (state != RUN) || bist_start || compare2;

  rgn_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SWEEP;
      guard <= '0;
      address <= '0;
      element <= '0;
      step <= 1'b0;
      pass <= 1'b0;
      after_test <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      state <= state_next;
      if (bist_start && (state == SWEEP || state == RUN)) begin
        bist_done <= 1'b0;
        after_test <= 1'b1;
      end
      if (state == SWEEP && state_next == RUN) begin
        bist_done <= after_test;
        after_test <= 1'b0;
      end
      if (state != state_next) begin
        guard <= '0;
        address <= '0;
        element <= '0;
        step <= 1'b0;
        pass <= 1'b0;
      end else if (state == ENTER || state == LEAVE) begin
        guard <= guard + 2'd1;
      end else if (state == SWEEP) begin
        address <= address + 8'd1;
      end else if (state == MARCH) begin
        if (element != 3'd0 && element != 3'd5 && !step) begin
          step <= 1'b1;
        end else begin
          step <= 1'b0;
          address <= address + 8'd1;
          if (element_done) begin
            if (element == 3'd5) begin
              element <= '0;
              pass <= 1'b1;
            end else begin
              element <= element + 3'd1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_ready <= 1'b0;
    end else begin
      run_ready <= (state_next == RUN);
    end
  end

  assign sweep_active = (state == SWEEP);
  assign sweep_address = address;
  assign running = (state == RUN);
  assign running_next = (state_next == RUN);

  // macro test pins, all from registers
  logic [7:0] march_address;
  logic march;
  logic expect_pin;
  logic expect1;
  logic expect2;
  logic bist_en_next;
  logic port_a_enable_next;
  logic port_a_write_next;
  logic port_a_read_next;
  logic port_b_enable_next;

  assign march = (state == MARCH);
  assign march_address = descending ? ~address : address;
  assign bist_en_next = march || (state == ENTER && guard != 2'd0) || (state == LEAVE && guard < 2'd2);
  assign port_a_enable_next = march && (is_read || (is_write && !pass));
  assign port_a_write_next = march && is_write && !pass;
  assign port_a_read_next = march && is_read;
  assign port_b_enable_next = march && is_write && pass;

  // The pins and their compare stages hold outside a test, so their clock runs
  // only in a cycle in which one of them takes a new value. The sweep after reset
  // opens it too, so that the pins start known in four-state simulation.
  logic pins_change;
  logic pins_clk;

  assign pins_change = {bist_en_next, port_a_enable_next, port_a_write_next, port_a_read_next,
                        port_b_enable_next, march_address, {32{write_ones}}, march_address,
                        {32{write_ones}}, expect_ones, port_a_read, compare1, expect_pin, expect1}
                    != {bist_en, port_a_enable, port_a_write, port_a_read,
                        port_b_enable, port_a_address, port_a_data, port_b_address,
                        port_b_data, expect_pin, compare1, compare2, expect1, expect2};

  rgn_clock_gate u_pins_gate (
    .clk         (clk),
    .enable      (pins_change || sweep_active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pins_clk)
  );

  // bist_en is cleared at the first edge in reset rather than by the reset itself, because a
  // March access may have been taken at the edge before the reset. The reset's level holds the
  // enables off meanwhile, so the macros see a quiet cycle on each side of the change.
  always_ff @(posedge pins_clk) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
    end else begin
      bist_en <= bist_en_next;
    end
  end

  always_ff @(posedge pins_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_a_enable <= 1'b0;
      port_a_write <= 1'b0;
      port_a_read <= 1'b0;
      port_b_enable <= 1'b0;
    end else begin
      port_a_enable <= port_a_enable_next;
      port_a_write <= port_a_write_next;
      port_a_read <= port_a_read_next;
      port_b_enable <= port_b_enable_next;
    end
  end

  always_ff @(posedge pins_clk) begin
    port_a_address <= march_address;
    port_a_data <= {32{write_ones}};
    port_b_address <= march_address;
    port_b_data <= {32{write_ones}};
    expect_pin <= expect_ones;
  end

  // compare at the read registers two cycles after the read
  always_ff @(posedge pins_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare1 <= 1'b0;
      compare2 <= 1'b0;
    end else begin
      compare1 <= port_a_read;
      compare2 <= compare1;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else begin
      if (state == ENTER) begin
        bist_fail <= '0;
      end else if (compare2) begin
        for (int macro = 0; macro < 5; macro++) begin
          if (read_data[macro] != {32{expect2}}) begin
            bist_fail[macro] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge pins_clk) begin
    expect1 <= expect_pin;
    expect2 <= expect1;
  end

endmodule
