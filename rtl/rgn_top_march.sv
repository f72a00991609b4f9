module rgn_top_march (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,

  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic [31:0] bist_data,
  input  logic [31:0] read_data [4],

  output logic        finished,
  output logic [3:0]  fail
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    LEAVE,
    GUARD
  } state_t;

  // guard cycles keep the banks idle around every change of the BIST enable
  localparam logic [4:0] QUIET = 5'd8;

  state_t     state;
  logic [4:0] wait_count;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       issue;
  logic       issue_write;
  logic       issue_value;
  logic       element_end;
  logic       descending;
  logic       read_only;
  logic       write_only;
  logic [2:0] check;
  logic [2:0] expect_value;
  logic       busy;
  logic       march_clk;

  // March C-: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  assign descending = element == 3'd3 || element == 3'd4;
  assign write_only = element == 3'd0;
  assign read_only = element == 3'd5;
  assign issue = state == RUN;
  assign issue_write = write_only || (!read_only && second);
  assign issue_value = write_only ? 1'b0 : !(element[0] ^ second);
  assign element_end = (descending ? address == 8'd0 : address == 8'd255)
                    && (write_only || read_only || second);

  // sequence and result registers
  assign busy = start || state != IDLE || check[2];

  rgn_clock_gate u_march_gate (
    .clk         (clk),
    .enable      (busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (march_clk)
  );

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      finished <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
            wait_count <= '0;
            finished <= 1'b0;
          end
        end
        ENTER: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 2 * QUIET) begin
            state <= RUN;
            element <= '0;
            address <= '0;
            second <= 1'b0;
          end
        end
        RUN: begin
          if (write_only || read_only) begin
            second <= 1'b0;
          end else begin
            second <= !second;
          end
          if (element_end) begin
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            if (element == 3'd5) begin
              state <= LEAVE;
              wait_count <= '0;
            end
          end else if (write_only || read_only || second) begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end
        end
        LEAVE: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == QUIET) begin
            state <= GUARD;
            wait_count <= '0;
          end
        end
        GUARD: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == QUIET) begin
            state <= IDLE;
            finished <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // bist_en is cleared at the first edge in reset rather than by the reset itself, because the
  // banks may have taken an access at the edge before the reset. Their enables are cleared at
  // once, so the banks see a quiet cycle on each side of the change.
  always_ff @(posedge march_clk) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
    end else if (state == ENTER && wait_count == QUIET) begin
      bist_en <= 1'b1;
    end else if (state == LEAVE && wait_count == QUIET) begin
      bist_en <= 1'b0;
    end
  end

  // The bank pins and the compare stages hold outside a run, so their clock runs
  // only in a cycle in which one of them takes a new value.
  logic pins_change;
  logic pins_clk;

  assign pins_change = {issue, issue && issue_write, issue && !issue_write, address, {32{issue_value}},
                        check[1:0], issue && !issue_write, expect_value[1:0], issue_value}
                    != {bist_men, bist_wen, bist_ren, bist_addr, bist_data, check, expect_value};

  rgn_clock_gate u_pins_gate (
    .clk         (clk),
    .enable      (pins_change || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pins_clk)
  );

  // bank pins
  always_ff @(posedge pins_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= '0;
    end else begin
      bist_men <= issue;
      bist_wen <= issue && issue_write;
      bist_ren <= issue && !issue_write;
      bist_addr <= address;
      bist_data <= {32{issue_value}};
    end
  end

  // compare at the bank read registers two cycles after the read
  always_ff @(posedge pins_clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= '0;
      expect_value <= '0;
    end else begin
      check <= {check[1:0], issue && !issue_write};
      expect_value <= {expect_value[1:0], issue_value};
    end
  end

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else begin
      if (start) begin
        fail <= '0;
      end else begin
        for (int b = 0; b < 4; b++) begin
          if (check[2] && read_data[b] != {32{expect_value[2]}}) begin
            fail[b] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
