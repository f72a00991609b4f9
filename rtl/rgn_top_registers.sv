module rgn_top_registers
  import rgn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // word access whatever the size, decoded from address bits 4:2
  // verilator lint_off UNUSEDSIGNAL
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        core_rst_n,
  output logic        config_request,
  output logic [20:0] config_hold,
  input  logic        config_ack,
  output logic        bist_request,
  input  logic        bist_ack,
  input  logic        bist_done,
  output logic        bist_done_ack,
  input  logic [23:0] bist_fail,
  input  logic        locked
);

  localparam logic [2:0] CTRL = 3'd0;
  localparam logic [2:0] DELAY = 3'd1;
  localparam logic [2:0] GAIN = 3'd2;
  localparam logic [2:0] BIST_START = 3'd3;
  localparam logic [2:0] BIST_STATUS = 3'd4;
  localparam logic [2:0] BIST_FAIL = 3'd5;
  localparam logic [2:0] STATUS = 3'd6;
  localparam logic [2:0] IDENT = 3'd7;

  // block code, major and minor revision
  localparam logic [15:0] BLOCK_CODE = 16'h5247;
  localparam logic [15:0] REVISION = 16'h0102;
  // the revision that the tie cells were laid out for, in release 1.1
  localparam logic [15:0] REVISION_LAID = 16'h0101;

  logic        access_valid;
  logic        access_write;
  logic [2:0]  access_index;
  logic        write_cycle;
  logic        config_written;
  logic        delay_taken;
  logic        bist_written;

  logic        enable;
  logic [9:0]  delay;
  logic [4:0]  kp;
  logic [4:0]  ki;

  logic        core_running;
  logic        config_ack_sync;
  logic        bist_ack_sync;
  logic        bist_done_sync;
  logic        locked_sync;
  logic        config_pending;
  logic        defaults_due;
  logic        core_ready;
  logic        bist_busy;
  logic        bist_finished;
  logic [23:0] bist_result;
  logic        bist_taken;
  logic [15:0] revision_bits;
  logic        hold_load;
  logic        done_take;
  logic        status_load;
  logic        setting_clk;
  logic        status_clk;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // address phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_index <= '0;
    end else begin
      access_valid <= ahb_hsel && ahb_hready && ahb_htrans[1];
      access_write <= ahb_hwrite;
      access_index <= ahb_haddr[4:2];
    end
  end

  assign write_cycle = access_valid && access_write;
  // DELAY is written only while the canceller is stopped: a write while CTRL enable is 1 is
  // ignored and starts no transfer; a write in the data phase after a CTRL write sees the
  // enable that the CTRL write left
  assign delay_taken = write_cycle && access_index == DELAY && !enable;
  assign config_written = write_cycle && (access_index == CTRL || access_index == GAIN)
                          || delay_taken;
  assign bist_written = write_cycle && access_index == BIST_START && ahb_hwdata[0];

  // settings and their held copy
  assign hold_load = core_running && !config_request && (config_pending || defaults_due)
                     && !config_ack_sync;

  rgn_clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (write_cycle || hold_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  // configuration registers
  always_ff @(posedge setting_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      delay <= '0;
      kp <= 5'(KP_RESET);
      ki <= 5'(KI_RESET);
    end else if (write_cycle) begin
      case (access_index)
        CTRL: enable <= ahb_hwdata[0];
        DELAY: begin
          if (delay_taken) begin
            delay <= ahb_hwdata[9:0];
          end
        end
        GAIN: begin
          kp <= ahb_hwdata[4:0];
          ki <= ahb_hwdata[12:8];
        end
        default: ;
      endcase
    end
  end

  // read data
  always_comb begin
    ahb_hrdata = '0;
    if (access_valid && !access_write) begin
      case (access_index)
        CTRL: ahb_hrdata[0] = enable;
        DELAY: ahb_hrdata[9:0] = delay;
        GAIN: ahb_hrdata = {19'd0, ki, 3'd0, kp};
        BIST_STATUS: ahb_hrdata[1:0] = {bist_busy, bist_finished};
        BIST_FAIL: ahb_hrdata[23:0] = bist_result;
        STATUS: ahb_hrdata[1:0] = {locked_sync, core_ready};
        IDENT: ahb_hrdata = {BLOCK_CODE, revision_bits};
        default: ;
      endcase
    end
  end

  // each revision bit comes from a tie cell with one of the other value beside it, so that a
  // later revision can be set by a change to metal and vias alone
  for (genvar index = 0; index < 16; index++) begin : g_revision
    rgn_tie_option #(
      .VALUE (REVISION[index]),
      .LAID  (REVISION_LAID[index])
    ) u_bit (
      .value (revision_bits[index])
    );
  end

  // signals from the core
  rgn_sync #(
    .WIDTH (5)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({core_rst_n, config_ack, bist_ack, bist_done, locked}),
    .q     ({core_running, config_ack_sync, bist_ack_sync, bist_done_sync, locked_sync})
  );

  // configuration transfer
  // Until the reset values have gone to the core, config_pending only records writes,
  // so that a write made before that transfer is sent after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      defaults_due <= 1'b1;
      config_pending <= 1'b0;
      config_request <= 1'b0;
      core_ready <= 1'b0;
    end else if (!core_running) begin
      config_pending <= config_pending || config_written || !defaults_due;
      config_request <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (hold_load) begin
        defaults_due <= 1'b0;
      end
      if (config_request) begin
        config_pending <= config_pending || config_written;
        if (config_ack_sync) begin
          config_request <= 1'b0;
        end
      end else if (hold_load) begin
        config_pending <= config_written || (defaults_due && config_pending);
        config_request <= 1'b1;
      end else begin
        config_pending <= config_pending || config_written;
      end
      if (config_written) begin
        core_ready <= 1'b0;
      end else if (config_request && config_ack_sync && !config_pending) begin
        core_ready <= 1'b1;
      end
    end
  end

  // Held data, never reset, loaded only while no transfer is in flight. The first set
  // after a fabric reset is the reset values, whatever was written since, so that the
  // core stops and unlocks before it takes the new settings.
  always_ff @(posedge setting_clk) begin
    if (hold_load) begin
      if (defaults_due) begin
        config_hold <= {1'b0, 10'd0, 5'(KP_RESET), 5'(KI_RESET)};
      end else begin
        config_hold <= {enable, delay, kp, ki};
      end
    end
  end

  // BIST start and result
  assign bist_taken = bist_written && core_ready && !bist_busy;
  // The core holds done until it sees the acknowledge, so a result is taken once
  // even when it arrives during a fabric reset, and one taken before it is not offered again.
  assign done_take = bist_done_sync && !bist_done_ack;

  // BIST request, status and result
  assign status_load = !core_running || bist_taken || (bist_request && bist_ack_sync) || done_take
                       || (bist_done_ack && !bist_done_sync);

  rgn_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
      bist_busy <= 1'b0;
      bist_finished <= 1'b0;
      bist_result <= '0;
      bist_done_ack <= 1'b0;
    end else if (!core_running) begin
      bist_request <= 1'b0;
      bist_busy <= 1'b0;
      bist_done_ack <= 1'b0;
    end else begin
      if (bist_taken) begin
        bist_request <= 1'b1;
        bist_busy <= 1'b1;
        bist_finished <= 1'b0;
        bist_result <= '0;
      end else begin
        if (bist_request && bist_ack_sync) begin
          bist_request <= 1'b0;
        end
        if (done_take) begin
          bist_busy <= 1'b0;
          bist_finished <= 1'b1;
          bist_result <= bist_fail;
          bist_done_ack <= 1'b1;
        end
      end
      if (!bist_done_sync) begin
        bist_done_ack <= 1'b0;
      end
    end
  end

endmodule
