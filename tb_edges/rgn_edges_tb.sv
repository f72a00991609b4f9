`timescale 1ns/1ps

package rgn_edges_pkg;
  int bist_en_faults = 0;
  string first_bist_en_fault = "";
endpackage

// The SRAM models report an access next to a change of BIST_EN with $error. This watcher
// repeats their check on the same pins, so that the bench itself counts each report.
module rgn_edges_port_watch (
  input logic clock,
  input logic bist_en,
  input logic enable,
  input logic write,
  input logic read
);

  logic last_mode = 0;
  logic last_access = 0;
  int edges = 0;

  always @(posedge clock) begin
    logic access;
    access = enable === 1'b1 && (write === 1'b1 || read === 1'b1);
    if (edges >= 2 && bist_en !== last_mode && (access || last_access)) begin
      rgn_edges_pkg::bist_en_faults++;
      if (rgn_edges_pkg::first_bist_en_fault == "")
        rgn_edges_pkg::first_bist_en_fault = $sformatf("%m at %0.2f ns", $realtime);
    end
    last_mode <= bist_en;
    last_access <= access;
    if (edges < 2) edges <= edges + 1;
  end

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist rgn_edges_port_watch u_watch_a (
  .clock   (A_BIST_EN ? A_BIST_CLK : A_CLK),
  .bist_en (A_BIST_EN),
  .enable  (A_BIST_EN ? A_BIST_MEN : A_MEN),
  .write   (A_BIST_EN ? A_BIST_WEN : A_WEN),
  .read    (A_BIST_EN ? A_BIST_REN : A_REN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist rgn_edges_port_watch u_watch_b (
  .clock   (B_BIST_EN ? B_BIST_CLK : B_CLK),
  .bist_en (B_BIST_EN),
  .enable  (B_BIST_EN ? B_BIST_MEN : B_MEN),
  .write   (B_BIST_EN ? B_BIST_WEN : B_WEN),
  .read    (B_BIST_EN ? B_BIST_REN : B_REN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist rgn_edges_port_watch u_watch_a (
  .clock   (A_BIST_EN ? A_BIST_CLK : A_CLK),
  .bist_en (A_BIST_EN),
  .enable  (A_BIST_EN ? A_BIST_MEN : A_MEN),
  .write   (A_BIST_EN ? A_BIST_WEN : A_WEN),
  .read    (A_BIST_EN ? A_BIST_REN : A_REN)
);

module rgn_edges_tb;

  localparam int SAMPLE_SPACING = 20;
  localparam int OUTPUT_LATENCY = 8;
  localparam int INTERVAL_CYCLES = 120;
  localparam int INTERVAL_SAMPLES = 6;
  localparam int BIST_LIMIT = 12000;
  localparam int POLL_LIMIT = 2000;
  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_BEATS = 2048;
  localparam int SWEEP_CYCLES = 400;
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] DELAY = 16'h0004;
  localparam logic [15:0] BIST_START = 16'h000c;
  localparam logic [15:0] BIST_STATUS = 16'h0010;
  localparam logic [15:0] BIST_FAIL = 16'h0014;
  localparam logic [15:0] STATUS = 16'h0018;

  // instance 0 is dut, instance 1 its twin, which sees the same streams and resets
  localparam int DUT = 0;
  localparam int TWIN = 1;

  // clocks and resets
  real core_period = 6.51;
  real fabric_period = 10.0;
  real fabric_phase = 3.7;

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic test_clk = 0;
  logic core_rst_n = 1;
  logic fabric_rst_n = 1;

  // antenna stream, shared
  logic        ant_in_valid = 0;
  logic [31:0] ant_in_data = 0;
  logic        ant_in_slot_start = 0;
  logic        ant_in_slot_parity = 0;

  // ports of each instance
  logic        ant_out_valid [2];
  logic [31:0] ant_out_data [2];
  logic        chip_valid [2] = '{0, 0};
  logic        chip_ready [2];
  logic [39:0] chip_data [2] = '{0, 0};
  logic        sym_valid [2] = '{0, 0};
  logic        sym_ready [2];
  logic [63:0] sym_data [2] = '{0, 0};
  logic        est_valid [2] = '{0, 0};
  logic        est_ready [2];
  logic [63:0] est_data [2] = '{0, 0};
  logic        ahb_hsel [2] = '{0, 0};
  logic [15:0] ahb_haddr [2] = '{0, 0};
  logic [1:0]  ahb_htrans [2] = '{0, 0};
  logic        ahb_hwrite [2] = '{0, 0};
  logic [31:0] ahb_hwdata [2] = '{0, 0};
  logic [31:0] ahb_hrdata [2];
  logic        ahb_hreadyout [2];
  logic        ahb_hresp [2];
  logic [15:0] scan_out [2];

  rgn_top dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .test_clk           (test_clk),
    .ant_in_valid       (ant_in_valid),
    .ant_in_data        (ant_in_data),
    .ant_in_slot_start  (ant_in_slot_start),
    .ant_in_slot_parity (ant_in_slot_parity),
    .ant_out_valid      (ant_out_valid[DUT]),
    .ant_out_data       (ant_out_data[DUT]),
    .chip_valid         (chip_valid[DUT]),
    .chip_ready         (chip_ready[DUT]),
    .chip_data          (chip_data[DUT]),
    .sym_valid          (sym_valid[DUT]),
    .sym_ready          (sym_ready[DUT]),
    .sym_data           (sym_data[DUT]),
    .est_valid          (est_valid[DUT]),
    .est_ready          (est_ready[DUT]),
    .est_data           (est_data[DUT]),
    .ahb_hsel           (ahb_hsel[DUT]),
    .ahb_haddr          (ahb_haddr[DUT]),
    .ahb_htrans         (ahb_htrans[DUT]),
    .ahb_hwrite         (ahb_hwrite[DUT]),
    .ahb_hsize          (3'd2),
    .ahb_hwdata         (ahb_hwdata[DUT]),
    .ahb_hready         (1'b1),
    .ahb_hrdata         (ahb_hrdata[DUT]),
    .ahb_hreadyout      (ahb_hreadyout[DUT]),
    .ahb_hresp          (ahb_hresp[DUT]),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (16'd0),
    .scan_out           (scan_out[DUT])
  );

  rgn_top twin (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .test_clk           (test_clk),
    .ant_in_valid       (ant_in_valid),
    .ant_in_data        (ant_in_data),
    .ant_in_slot_start  (ant_in_slot_start),
    .ant_in_slot_parity (ant_in_slot_parity),
    .ant_out_valid      (ant_out_valid[TWIN]),
    .ant_out_data       (ant_out_data[TWIN]),
    .chip_valid         (chip_valid[TWIN]),
    .chip_ready         (chip_ready[TWIN]),
    .chip_data          (chip_data[TWIN]),
    .sym_valid          (sym_valid[TWIN]),
    .sym_ready          (sym_ready[TWIN]),
    .sym_data           (sym_data[TWIN]),
    .est_valid          (est_valid[TWIN]),
    .est_ready          (est_ready[TWIN]),
    .est_data           (est_data[TWIN]),
    .ahb_hsel           (ahb_hsel[TWIN]),
    .ahb_haddr          (ahb_haddr[TWIN]),
    .ahb_htrans         (ahb_htrans[TWIN]),
    .ahb_hwrite         (ahb_hwrite[TWIN]),
    .ahb_hsize          (3'd2),
    .ahb_hwdata         (ahb_hwdata[TWIN]),
    .ahb_hready         (1'b1),
    .ahb_hrdata         (ahb_hrdata[TWIN]),
    .ahb_hreadyout      (ahb_hreadyout[TWIN]),
    .ahb_hresp          (ahb_hresp[TWIN]),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (16'd0),
    .scan_out           (scan_out[TWIN])
  );

  string test_name;
  int errors = 0;
  int cycle = 0;
  bit running = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == 31)
      $display("ERROR further errors not shown");
  endfunction

  function automatic string instance_name(input int which);
    return which == DUT ? "dut" : "twin";
  endfunction

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    #(fabric_phase);
    forever #(fabric_period / 2) fabric_clk = ~fabric_clk;
  end

  // outputs, seen between clock edges
  logic out_valid_seen [2];
  logic [31:0] out_data_seen [2];
  logic chip_ready_seen [2];
  logic sym_ready_seen [2];
  logic est_ready_seen [2];

  always @(negedge core_clk) begin
    for (int which = 0; which < 2; which++) begin
      out_valid_seen[which] = ant_out_valid[which];
      out_data_seen[which] = ant_out_data[which];
      chip_ready_seen[which] = chip_ready[which];
      sym_ready_seen[which] = sym_ready[which];
      est_ready_seen[which] = est_ready[which];
      if (running && core_rst_n === 1'b1 && cycle > 4
          && $isunknown({ant_out_valid[which], chip_ready[which], sym_ready[which], est_ready[which]}))
        fail($sformatf("%s: unknown control output: out_valid %b ready %b%b%b", instance_name(which),
                       ant_out_valid[which], chip_ready[which], sym_ready[which], est_ready[which]));
    end
    if (running) begin
      check_output();
      compare_twins();
      score_output();
    end
  end

  // antenna stream, one sample every 20 cycles; a slot start goes on the next sample when wanted
  bit stream_on = 0;
  bit zero_input = 0;
  bit half_scale_input = 0;
  bit slot_start_wanted = 0;
  bit slot_parity_wanted = 0;
  int slot_start_index = -1;
  int sample_count = 0;
  int sample_cycle [MAX_SAMPLES];
  logic [31:0] sample_data [MAX_SAMPLES];
  int next_sample_cycle = 0;

  task automatic drive_sample();
    ant_in_valid <= 0;
    ant_in_slot_start <= 0;
    ant_in_data <= $urandom;
    if (stream_on && cycle >= next_sample_cycle) begin
      logic [31:0] data;
      data = zero_input ? 32'd0 : $urandom;
      if (half_scale_input)
        for (int part = 0; part < 4; part++) data[8 * part + 7] = data[8 * part + 6];
      ant_in_valid <= 1;
      ant_in_data <= data;
      ant_in_slot_start <= slot_start_wanted;
      ant_in_slot_parity <= slot_parity_wanted;
      if (slot_start_wanted) slot_start_index = sample_count;
      slot_start_wanted = 0;
      sample_cycle[sample_count] = cycle;
      sample_data[sample_count] = data;
      sample_count++;
      next_sample_cycle = cycle + SAMPLE_SPACING;
    end
  endtask

  // the cycle in which a later sample will be driven, on the stream's fixed spacing
  function automatic int future_sample_cycle(input int index);
    return sample_cycle[sample_count - 1] + SAMPLE_SPACING * (index - (sample_count - 1));
  endfunction

  // puts a slot start on the next sample and returns its index once it has been driven
  task automatic slot_start(output int index);
    slot_start_wanted = 1;
    wait (!slot_start_wanted);
    index = slot_start_index;
  endtask

  // chip, symbol and estimate beats, one list each, offered to both instances
  logic [39:0] chip_beats [MAX_BEATS];
  logic [63:0] sym_beats [MAX_BEATS];
  logic [63:0] est_beats [MAX_BEATS];
  int chip_count = 0;
  int sym_count = 0;
  int est_count = 0;
  int chip_next [2] = '{0, 0};
  int sym_next [2] = '{0, 0};
  int est_next [2] = '{0, 0};
  int sym_taken_cycle [MAX_BEATS];

  task automatic drive_beats();
    for (int which = 0; which < 2; which++) begin
      if (chip_valid[which] && chip_ready_seen[which] === 1'b1) chip_next[which]++;
      if (sym_valid[which] && sym_ready_seen[which] === 1'b1) begin
        if (which == DUT) sym_taken_cycle[sym_next[which]] = cycle;
        sym_next[which]++;
      end
      if (est_valid[which] && est_ready_seen[which] === 1'b1) est_next[which]++;
      chip_valid[which] <= chip_next[which] < chip_count;
      chip_data[which] <= chip_next[which] < chip_count ? chip_beats[chip_next[which]] : 40'({$urandom, $urandom});
      sym_valid[which] <= sym_next[which] < sym_count;
      sym_data[which] <= sym_next[which] < sym_count ? sym_beats[sym_next[which]] : {$urandom, $urandom};
      est_valid[which] <= est_next[which] < est_count;
      est_data[which] <= est_next[which] < est_count ? est_beats[est_next[which]] : {$urandom, $urandom};
    end
  endtask

  function automatic logic [63:0] estimate_beat(input int context_index, input bit enable, input bit parity,
                                                input int delay, input int estimate_i, input int estimate_q);
    return {9'(context_index), enable, parity, 8'(delay), 13'd0, 16'(estimate_i), 16'(estimate_q)};
  endfunction

  function automatic logic [63:0] symbol_beat(input int context_index, input int y_i, input int y_q,
                                              input int d_i, input int d_q);
    return {9'(context_index), 7'd0, 16'(y_i), 16'(y_q), 8'(d_i), 8'(d_q)};
  endfunction

  always @(posedge core_clk) begin
    if (running) begin
      cycle++;
      drive_sample();
      drive_beats();
    end
  end

  // register port of one instance, inputs change one nanosecond after the fabric edge
  task automatic transfer(input int which, input bit write, input logic [15:0] address,
                          input logic [31:0] write_data, output logic [31:0] read_data);
    @(posedge fabric_clk);
    #(1.0);
    ahb_hsel[which] = 1;
    ahb_htrans[which] = 2'b10;
    ahb_hwrite[which] = write;
    ahb_haddr[which] = address;
    @(posedge fabric_clk);
    #(1.0);
    ahb_hsel[which] = 0;
    ahb_htrans[which] = 2'b00;
    ahb_hwdata[which] = write ? write_data : $urandom;
    @(negedge fabric_clk);
    read_data = ahb_hrdata[which];
    if (ahb_hreadyout[which] !== 1'b1 || ahb_hresp[which] !== 1'b0)
      fail($sformatf("%s: hreadyout %b hresp %b", instance_name(which), ahb_hreadyout[which], ahb_hresp[which]));
  endtask

  task automatic write_register(input int which, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    transfer(which, 1, address, data, ignored);
  endtask

  task automatic read_register(input int which, input logic [15:0] address, output logic [31:0] data);
    transfer(which, 0, address, 0, data);
    if ($isunknown(data)) fail($sformatf("%s: read of %h returns %h", instance_name(which), address, data));
  endtask

  task automatic expect_register(input int which, input string what, input logic [15:0] address,
                                 input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    read_register(which, address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: %s: %h reads %h, expected %h under mask %h", instance_name(which), what, address,
                     data, value, mask));
  endtask

  // reads until the masked data equals the value, for at most the given core cycles
  task automatic wait_register(input int which, input string what, input logic [15:0] address,
                               input logic [31:0] mask, input logic [31:0] value, input int limit);
    logic [31:0] data;
    int from;
    from = cycle;
    do begin
      read_register(which, address, data);
    end while ((data & mask) !== (value & mask) && cycle - from < limit);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: %s: %h still reads %h after %0d cycles, waiting for %h under mask %h",
                     instance_name(which), what, address, data, cycle - from, value, mask));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic configure(input int which, input logic [9:0] delay);
    write_register(which, DELAY, 32'(delay));
    write_register(which, CTRL, 32'h1);
    wait_register(which, "configuration", STATUS, 32'h1, 32'h1, POLL_LIMIT);
  endtask

  // the partitions sweep their macros for 256 cycles after reset, and the timebase locks only then
  task automatic lock(input int which, input logic [9:0] delay);
    int index;
    wait (cycle >= core_release_cycle + SWEEP_CYCLES);
    slot_start(index);
    note_lock(index, delay);
    wait_register(which, "lock", STATUS, 32'h2, 32'h2, POLL_LIMIT);
  endtask

  // a core reset, held from a point between clock edges
  int core_release_cycle = 0;

  task automatic pulse_core_reset(input real low_ns);
    #(1.7);
    core_rst_n = 0;
    #(low_ns);
    core_rst_n = 1;
    core_release_cycle = cycle;
  endtask

  // Locks of dut and the Dly that each takes. The first interval after a lock starts at the
  // lock sample when Dly is even and at the sample after it when Dly is odd, because
  // A(iL) = P - Dly and P is even.
  int lock_count = 0;
  int lock_sample [16];
  int lock_delay [16];

  function automatic void note_lock(input int index, input int delay);
    lock_sample[lock_count] = index;
    lock_delay[lock_count] = delay;
    lock_count++;
  endfunction

  function automatic int first_interval_sample();
    return lock_sample[lock_count - 1] + lock_delay[lock_count - 1] % 2;
  endfunction

  // cycle number at which the bench sees interval cycle 0 of the interval that sample ik starts
  function automatic int interval_origin(input int ik);
    return (ik < sample_count ? sample_cycle[ik] : future_sample_cycle(ik)) + 3;
  endfunction

  // Cancelled samples of dut, with no context enabled: each output is the input sample Dly
  // samples before, where Dly is that of the latest lock before the sample, and the sample that
  // locks is left out.
  bit check_exact = 0;
  int outputs_checked = 0;

  function automatic int sample_at(input int at);
    for (int n = sample_count - 1; n >= 0 && sample_cycle[n] >= at; n--)
      if (sample_cycle[n] == at) return n;
    return -1;
  endfunction

  task automatic check_output();
    int index;
    int delay;
    int source;
    logic [31:0] expected;
    if (!check_exact || out_valid_seen[DUT] !== 1'b1) return;
    index = sample_at(cycle - OUTPUT_LATENCY);
    if (index < 0) begin
      fail($sformatf("dut: ant_out_valid with no sample %0d cycles before", OUTPUT_LATENCY));
      return;
    end
    delay = 0;
    for (int n = 0; n < lock_count; n++) begin
      if (index == lock_sample[n]) return;
      if (index > lock_sample[n]) delay = lock_delay[n];
    end
    source = index - delay;
    expected = source >= 0 ? sample_data[source] : 32'd0;
    outputs_checked++;
    if (out_data_seen[DUT] !== expected)
      fail($sformatf("dut: sample %0d: expected %h (sample %0d, Dly %0d), got %h",
                     index, expected, source, delay, out_data_seen[DUT]));
  endtask

  // dut against its twin, and the regenerated outputs of each, from a sample index on
  bit compare_on = 0;
  int compare_from = 0;
  int compared = 0;
  int mismatches = 0;
  int nonzero_from = 0;
  int nonzero_outputs [2] = '{0, 0};
  int nonzero_window [2] = '{0, 0};

  task automatic compare_twins();
    int index;
    if (!compare_on) return;
    if (out_valid_seen[DUT] !== out_valid_seen[TWIN]) begin
      fail($sformatf("ant_out_valid: dut %b, twin %b", out_valid_seen[DUT], out_valid_seen[TWIN]));
      return;
    end
    if (out_valid_seen[DUT] !== 1'b1) return;
    index = sample_at(cycle - OUTPUT_LATENCY);
    if (index < compare_from) return;
    compared++;
    if (index >= nonzero_from)
      for (int which = 0; which < 2; which++) begin
        nonzero_window[which]++;
        if (out_data_seen[which] !== 32'd0) nonzero_outputs[which]++;
      end
    if (out_data_seen[DUT] !== out_data_seen[TWIN]) begin
      mismatches++;
      if (mismatches <= 5)
        fail($sformatf("sample %0d: dut gives %h where its twin gives %h", index, out_data_seen[DUT],
                       out_data_seen[TWIN]));
    end
  endtask

  // counts the outputs of both instances from a sample on, as far as a later sample
  task automatic count_regenerated(input int from, input int last);
    nonzero_from = from;
    nonzero_outputs = '{0, 0};
    nonzero_window = '{0, 0};
    wait (sample_count > last + 2);
    wait_cycles(OUTPUT_LATENCY + 2);
  endtask

  // Cancelled samples of dut against S(v) as the four partitions' sum words give it, shaped
  // with the root-raised-cosine taps and taken from the antenna sample Dly samples before. The
  // sum words of each partition belong to the intervals in the order in which they started.
  localparam int INTERVAL_CHIPS = 3;
  localparam int REGEN_LATENCY = 24;
  localparam int SHAPING_REACH = 12;
  localparam int RELOCK_DELAY = 258;
  localparam int MAX_INTERVALS = 1024;
  localparam int MAX_WINDOWS = 8;

  int shaping_taps [13] = '{512, 302, -28, -87, 24, 37, -18, -14, 12, 3, -6, 3, 2};

  bit score_on = 0;
  int interval_count = 0;
  int interval_sample [MAX_INTERVALS];
  int interval_start_cycle [MAX_INTERVALS];
  int sum_words [4] = '{0, 0, 0, 0};
  int visit_sum [MAX_SAMPLES][4];
  int words_due [MAX_SAMPLES];
  bit output_scored [MAX_SAMPLES];
  bit output_regenerated [MAX_SAMPLES];
  bit output_wrong [MAX_SAMPLES];
  int free_first [MAX_WINDOWS];
  int free_last [MAX_WINDOWS];
  int free_count = 0;
  int unlock_cycle = -1;
  int lock_cycle = -1;
  bit locked_seen = 0;

  logic         path_sum_valid [4];
  logic [127:0] path_sum_data [4];

  assign path_sum_valid[0] = dut.u_path0.sum_valid;
  assign path_sum_valid[1] = dut.u_path1.sum_valid;
  assign path_sum_valid[2] = dut.u_path2.sum_valid;
  assign path_sum_valid[3] = dut.u_path3.sum_valid;
  assign path_sum_data[0] = dut.u_path0.sum_data;
  assign path_sum_data[1] = dut.u_path1.sum_data;
  assign path_sum_data[2] = dut.u_path2.sum_data;
  assign path_sum_data[3] = dut.u_path3.sum_data;

  function automatic int lock_before(input int index);
    int latest;
    latest = -1;
    for (int n = 0; n < lock_count; n++)
      if (lock_sample[n] <= index) latest = n;
    return latest;
  endfunction

  // an interval's cycle 0 comes three cycles after its sample, and time_chip follows from the lock
  function automatic void note_interval();
    int index;
    int latest;
    int air;
    index = sample_at(cycle - 2);
    if (index < 0) begin
      fail($sformatf("dut: an interval starts in cycle %0d with no sample three cycles before", cycle + 1));
      return;
    end
    interval_sample[interval_count] = index;
    interval_start_cycle[interval_count] = cycle + 1;
    interval_count++;
    for (int visit = index; visit < index + INTERVAL_SAMPLES && visit < MAX_SAMPLES; visit++)
      words_due[visit] += 4;
    latest = lock_before(index);
    if (latest < 0) begin
      fail($sformatf("dut: an interval starts at sample %0d before any lock", index));
      return;
    end
    air = index + REGEN_LATENCY - lock_delay[latest] - lock_sample[latest];
    if (air % 2 != 0)
      fail($sformatf("dut: the interval at sample %0d has the odd air time %0d", index, air));
    else if (dut.u_path0.time_chip !== 12'(((air / 2) % 2560 + 2560) % 2560))
      fail($sformatf("dut: the interval at sample %0d has time_chip %0d, expected %0d for the lock on sample %0d",
                     index, dut.u_path0.time_chip, ((air / 2) % 2560 + 2560) % 2560, lock_sample[latest]));
  endfunction

  function automatic void note_sum_word(input int partition, input logic [127:0] data);
    int word;
    int interval;
    int chip;
    int visit;
    word = sum_words[partition];
    sum_words[partition]++;
    interval = word / INTERVAL_CHIPS;
    chip = word % INTERVAL_CHIPS;
    if (interval >= interval_count) begin
      fail($sformatf("partition %0d sent sum word %0d with no interval left to take it", partition, word));
      return;
    end
    if ($isunknown(data))
      fail($sformatf("partition %0d sent an unknown sum word for the interval at sample %0d",
                     partition, interval_sample[interval]));
    for (int phase = 0; phase < 2; phase++) begin
      visit = interval_sample[interval] + 2 * chip + phase;
      if (visit >= MAX_SAMPLES) continue;
      for (int antenna = 0; antenna < 2; antenna++)
        for (int part = 0; part < 2; part++)
          visit_sum[visit][2 * antenna + part] += int'($signed(data[16 * (4 * antenna + 2 * phase + part) +: 16]));
      words_due[visit]--;
    end
  endfunction

  always @(negedge core_clk) begin
    if (running && score_on) begin
      if (dut.u_path0.time_start === 1'b1) note_interval();
      for (int partition = 0; partition < 4; partition++)
        if (path_sum_valid[partition] === 1'b1) note_sum_word(partition, path_sum_data[partition]);
      if (dut.u_path0.cfg_enable === 1'b0 && locked_seen) unlock_cycle = cycle;
      if (dut.u_path0.cfg_enable === 1'b1 && !locked_seen) lock_cycle = cycle;
      locked_seen = dut.u_path0.cfg_enable === 1'b1;
    end
  end

  // expected output of a sample, with missing set to a visit index whose sum words are still due
  function automatic logic [31:0] expected_output(input int index, output bit regenerated, output int missing);
    int delay;
    int source;
    int visit;
    int shaped;
    int value;
    longint total;
    logic [31:0] antenna;
    logic [31:0] result;
    delay = 0;
    for (int n = 0; n < lock_count; n++)
      if (index > lock_sample[n]) delay = lock_delay[n];
    source = index - delay;
    antenna = source >= 0 ? sample_data[source] : 32'd0;
    regenerated = 0;
    missing = -1;
    for (int part = 0; part < 4; part++) begin
      total = 0;
      for (int k = -SHAPING_REACH; k <= SHAPING_REACH; k++) begin
        visit = index - REGEN_LATENCY - k;
        if (visit < 0) continue;
        if (words_due[visit] > 0) missing = visit;
        total += longint'(shaping_taps[k < 0 ? -k : k]) * visit_sum[visit][part];
      end
      shaped = int'((total + 4096) >>> 13);
      if (shaped != 0) regenerated = 1;
      value = int'($signed(antenna[8 * part +: 8])) - shaped;
      if (value > 127) value = 127;
      if (value < -128) value = -128;
      result[8 * part +: 8] = 8'(value);
    end
    return result;
  endfunction

  task automatic score_output();
    int index;
    int missing;
    bit regenerated;
    logic [31:0] expected;
    if (!score_on || out_valid_seen[DUT] !== 1'b1) return;
    index = sample_at(cycle - OUTPUT_LATENCY);
    if (index < 0) begin
      fail($sformatf("dut: ant_out_valid with no sample %0d cycles before", OUTPUT_LATENCY));
      return;
    end
    for (int n = 0; n < free_count; n++)
      if (index >= free_first[n] && index <= free_last[n]) return;
    expected = expected_output(index, regenerated, missing);
    output_scored[index] = 1;
    output_regenerated[index] = regenerated;
    if (missing >= 0) begin
      output_wrong[index] = 1;
      fail($sformatf("output of sample %0d needs S(%0d), whose sum words have not all arrived", index, missing));
    end else if (out_data_seen[DUT] !== expected) begin
      output_wrong[index] = 1;
      fail($sformatf("output of sample %0d is %h, expected %h", index, out_data_seen[DUT], expected));
    end
  endtask

  // every output of a stretch of samples, once the last has left
  task automatic score_stretch(input string what, input int first, input int last);
    int scored;
    int regenerated;
    int wrong;
    wait (sample_count > last);
    wait_cycles(OUTPUT_LATENCY + 2);
    scored = 0;
    regenerated = 0;
    wrong = 0;
    for (int index = first; index <= last; index++) begin
      scored += output_scored[index];
      regenerated += output_regenerated[index];
      wrong += output_wrong[index];
    end
    $display("%s, samples %0d to %0d: %0d outputs checked, %0d with a regenerated signal, %0d differ",
             what, first, last, scored, regenerated, wrong);
    if (scored != last - first + 1)
      fail($sformatf("%s: dut gave %0d outputs for samples %0d to %0d", what, scored, first, last));
    if (regenerated < (last - first + 1) / 2)
      fail($sformatf("stimulus: %s: only %0d outputs carry a regenerated signal", what, regenerated));
    if (wrong > 0)
      fail($sformatf("%s: %0d of %0d outputs differ", what, wrong, scored));
  endtask

  // Two users in each partition, with paths on both half-chip phases. User 1 has small weights
  // and random chips. User 0 has large weights of one sign, and all its chips are zero except
  // chip 1 of the first interval after a lock at RELOCK_DELAY. The sums of that chip then reach
  // the first output that the new lock alone shapes with several steps, through the outer taps.
  bit traffic_on = 0;

  function automatic int strong_chip();
    return ((((REGEN_LATENCY - RELOCK_DELAY) / 2) % 2560 + 2560) % 2560 + 1) % 128;
  endfunction

  function automatic logic [7:0] chip_value(input int local_user, input int index);
    if (local_user == 1) return 8'($urandom);
    return index % 128 == strong_chip() ? 8'h78 : 8'h00;
  endfunction

  function automatic logic [39:0] user_chips(input int partition, input int local_user, input int index);
    return {6'(16 * partition + local_user), 7'(index), 3'd0, chip_value(local_user, index + 2),
            chip_value(local_user, index + 1), chip_value(local_user, index)};
  endfunction

  task automatic two_users();
    for (int partition = 0; partition < 4; partition++) begin
      for (int n = 0; n < 43; n++)
        for (int local_user = 0; local_user < 2; local_user++)
          chip_beats[chip_count++] = user_chips(partition, local_user, 3 * n);
      for (int path_context = 0; path_context < 8; path_context++) begin
        est_beats[est_count++] = estimate_beat(128 * partition + path_context, 1, 0, (partition + path_context) % 2,
                                               32000 - 200 * path_context, 31000 + 200 * partition);
        est_beats[est_count++] = estimate_beat(128 * partition + 8 + path_context, 1, 0,
                                               (partition + 3 * path_context) % 8, 4800 - 1600 * (path_context % 4),
                                               -3200 + 1600 * partition);
      end
    end
  endtask

  initial begin
    int chip_round;
    int symbol_round;
    chip_round = 0;
    symbol_round = 0;
    forever begin
      wait_cycles(INTERVAL_CYCLES);
      if (traffic_on && chip_next[DUT] == chip_count && chip_count + 8 <= MAX_BEATS) begin
        for (int partition = 0; partition < 4; partition++)
          for (int local_user = 0; local_user < 2; local_user++)
            chip_beats[chip_count++] = user_chips(partition, local_user, (3 * chip_round) % 128);
        chip_round++;
      end
      if (traffic_on && sym_next[DUT] == sym_count && sym_count < MAX_BEATS) begin
        sym_beats[sym_count++] = symbol_beat(128 * (symbol_round % 4) + (symbol_round / 4) % 16,
                                             int'($urandom % 4000) - 2000, int'($urandom % 4000) - 2000,
                                             int'($urandom % 200) - 100, int'($urandom % 200) - 100);
        symbol_round++;
      end
    end
  end

  // user 0 of partition 0: every chip index, and its eight contexts switched on
  task automatic user_zero(input bit parity);
    for (int n = 0; n < 43; n++)
      chip_beats[chip_count++] = {6'd0, 7'(3 * n), 3'd0, 8'h53, 8'hb5, 8'h7c};
    for (int path_context = 0; path_context < 8; path_context++)
      est_beats[est_count++] = estimate_beat(path_context, 1, parity, 2 * (path_context % 4), 16000, -8000);
  endtask

  // BIST results from the fault that +fault plants, and the run length that dut measures
  logic [23:0] fault_mask = 0;
  real done_rise_time = -1.0;
  logic done_last = 0;

  function automatic logic [23:0] macro_bit(input string name);
    string macros [5] = '{"u_ctx_phase", "u_ctx_est_prev", "u_ctx_est_curr", "u_chip_even", "u_chip_odd"};
    if (name.len() > 4 && name.substr(0, 3) == "dut.") name = name.substr(4, name.len() - 1);
    for (int bank = 0; bank < 4; bank++)
      if (name == $sformatf("u_ant_bank%0d", bank)) return 24'(1) << (20 + bank);
    for (int path = 0; path < 4; path++)
      for (int macro = 0; macro < 5; macro++)
        if (name == $sformatf("u_path%0d.%s", path, macros[macro])) return 24'(1) << (5 * path + macro);
    return '0;
  endfunction

  initial begin
    string list;
    string entry;
    int first;
    if ($value$plusargs("fault=%s", list)) begin
      first = 0;
      for (int n = 0; n <= list.len(); n++)
        if (n == list.len() || list[n] == ",") begin
          entry = list.substr(first, n - 1);
          for (int m = 0; m < entry.len(); m++)
            if (entry[m] == ":") begin
              entry = entry.substr(0, m - 1);
              break;
            end
          if (macro_bit(entry) == 0) begin
            $display("ERROR +fault names %s, which is not a macro of dut", entry);
            $display("BENCH FAIL");
            $finish;
          end
          fault_mask |= macro_bit(entry);
          first = n + 1;
        end
    end
  end

  // start and end of each run in the core, and the latest fabric edge, to place the resets
  real active_rise_time = -1.0;
  bit bist_active_seen = 0;
  real fabric_edge_time = 0.0;

  always @(posedge core_clk) begin
    if (dut.u_bist.done === 1'b1 && done_last !== 1'b1) done_rise_time = $realtime;
    done_last <= dut.u_bist.done;
    if (dut.u_bist.active === 1'b1 && !bist_active_seen) active_rise_time = $realtime;
    bist_active_seen <= dut.u_bist.active === 1'b1;
  end

  always @(posedge fabric_clk) fabric_edge_time = $realtime;

  task automatic bist_run(input string what, input logic [23:0] expected_fail);
    write_register(DUT, BIST_START, 32'h1);
    wait_register(DUT, {what, ", BIST busy"}, BIST_STATUS, 32'h3, 32'h2, POLL_LIMIT);
    wait_register(DUT, {what, ", BIST done"}, BIST_STATUS, 32'h3, 32'h1, BIST_LIMIT);
    expect_register(DUT, {what, ", BIST result"}, BIST_FAIL, 32'hff_ffff, 32'(expected_fail));
  endtask

  // Tests

  // the interval cycle 0 of the last interval that dut started, seen from its partition timing
  int last_interval_origin = -1;

  always @(negedge core_clk) begin
    if (running && dut.time_start === 1'b1) last_interval_origin = cycle + 1;
  end

  // Both instances regenerate user 0 at Dly 219. Each then gets CTRL 0 while an interval runs,
  // and dut gets CTRL 1 at once. A slot start follows less than 120 cycles after interval cycle 0
  // of the interval that the unlock cut, on the first sample after dut has acknowledged CTRL 1 in
  // the first round and on the last sample before 120 cycles in the second; dut must ignore it.
  // The twin takes CTRL 1 only after that sample, and both must lock on a slot start ten samples
  // later and give the same output, with regeneration, from then on.
  task automatic relock_round(input int round);
    int cut_sample;
    int cut_origin;
    int early;
    int late;
    int distance;
    logic [31:0] data;
    compare_on = 0;
    cut_sample = first_interval_sample();
    while (future_sample_cycle(cut_sample) < cycle + 30) cut_sample += INTERVAL_SAMPLES;
    cut_origin = interval_origin(cut_sample);
    wait (cycle >= cut_origin - 2);
    fork
      begin
        write_register(DUT, CTRL, 32'h0);
        write_register(DUT, CTRL, 32'h1);
        wait_register(DUT, "CTRL 1 after CTRL 0", STATUS, 32'h1, 32'h1, POLL_LIMIT);
      end
      write_register(TWIN, CTRL, 32'h0);
    join
    if (last_interval_origin != cut_origin)
      fail($sformatf("stimulus: the last interval started at cycle %0d, not at %0d as the lock gives",
                     last_interval_origin, cut_origin));
    if (round == 2) wait (sample_count >= cut_sample + (INTERVAL_CYCLES - 1) / SAMPLE_SPACING);
    slot_start(early);
    distance = sample_cycle[early] + 3 - cut_origin;
    $display("round %0d: slot start on sample %0d, %0d cycles after cycle 0 of the interval that the unlock cut",
             round, early, distance);
    if (distance >= INTERVAL_CYCLES || (round == 2 && distance + SAMPLE_SPACING < INTERVAL_CYCLES))
      fail($sformatf("stimulus: the slot start came %0d cycles after the cut interval", distance));

    // dut ignores it
    wait_cycles(12);
    read_register(DUT, STATUS, data);
    if (data[1] !== 1'b0)
      fail($sformatf("dut locked on the slot start of sample %0d, %0d cycles after cycle 0 of the interval that the unlock cut",
                     early, distance));
    if (chip_ready_seen[DUT] !== 1'b0) fail("dut opened chip_ready after the slot start inside the cut interval");

    // the twin is enabled after it, and both lock on a later slot start
    configure(TWIN, 10'd219);
    wait (sample_count >= early + 10);
    slot_start(late);
    note_lock(late, 219);
    fork
      wait_register(DUT, "lock on the later slot start", STATUS, 32'h2, 32'h2, POLL_LIMIT);
      wait_register(TWIN, "lock on the later slot start", STATUS, 32'h2, 32'h2, POLL_LIMIT);
    join
    compared = 0;
    mismatches = 0;
    compare_from = late;
    compare_on = 1;
    count_regenerated(late + 40, late + 160);
    $display("round %0d, after the lock on sample %0d: %0d outputs compared, %0d differ; nonzero outputs dut %0d, twin %0d of %0d",
             round, late, compared, mismatches, nonzero_outputs[DUT], nonzero_outputs[TWIN], nonzero_window[DUT]);
    if (nonzero_outputs[TWIN] < 20)
      fail("stimulus: the twin shows no regenerated signal after the later lock");
    if (nonzero_outputs[DUT] < 20)
      fail($sformatf("dut carries no regenerated signal after the later lock: %0d nonzero outputs of %0d, twin %0d",
                     nonzero_outputs[DUT], nonzero_window[DUT], nonzero_outputs[TWIN]));
    if (mismatches > 0)
      fail($sformatf("dut differs from its twin on %0d of %0d outputs after the later lock", mismatches, compared));
  endtask

  // each round from a core reset, so that a round does not inherit the state that the last left
  task automatic relock_in_interval();
    stream_on = 1;
    zero_input = 1;
    slot_parity_wanted = 1;
    for (int round = 1; round <= 2; round++) begin
      int first;
      if (round > 1) begin
        compare_on = 0;
        pulse_core_reset(80.0);
      end
      fork
        configure(DUT, 10'd219);
        configure(TWIN, 10'd219);
      join
      user_zero(0);
      fork
        lock(DUT, 10'd219);
        wait_register(TWIN, "lock", STATUS, 32'h2, 32'h2, POLL_LIMIT);
      join
      first = lock_sample[lock_count - 1];
      compared = 0;
      mismatches = 0;
      compare_from = first;
      compare_on = 1;
      count_regenerated(first + 60, first + 120);
      if (chip_next[DUT] < chip_count || est_next[DUT] < est_count)
        fail("dut did not take every chip and estimate beat before the unlock");
      if (nonzero_outputs[DUT] < 20 || nonzero_outputs[TWIN] < 20)
        fail($sformatf("stimulus: no regenerated signal before the unlock: dut %0d, twin %0d nonzero outputs of %0d",
                       nonzero_outputs[DUT], nonzero_outputs[TWIN], nonzero_window[DUT]));
      if (mismatches > 0) fail("dut and its twin differ before the unlock");
      relock_round(round);
    end
  endtask

  // Context 95 of partition 0 (user 11, visited in interval cycle 118) is switched on and
  // visited, switched off, and switched on again with another estimate. A symbol of the context
  // follows in a later free slot of the same interval, before the visit. The correction must
  // leave phase and frequency at 0 up to and after that visit. A second symbol after the visit
  // must change them, which shows that symbols reach the context. Context 16, enabled
  // throughout, is visited in interval cycle 20, between the switch-on and the symbol, so a
  // visit that cleared the flags of other contexts would show.
  localparam int TRACKED = 95;
  localparam int TRACKED_VISIT = 118;
  localparam int NEIGHBOUR = 16;
  localparam int NEIGHBOUR_VISIT = 20;

  function automatic logic [31:0] phase_word();
    return dut.u_path0.u_ctx_phase.u_macro.memory[TRACKED];
  endfunction

  function automatic string phase_text(input logic [31:0] word);
    return $sformatf("%h (phase %0d, frequency %0d)", word, word[31:12], $signed(word[11:0]));
  endfunction

  task automatic switch_on_weight();
    int first;
    int origin;
    int switch_cycle;
    int symbol_slot;
    logic [31:0] weight;
    stream_on = 1;
    configure(DUT, 10'd4);
    lock(DUT, 10'd4);
    first = first_interval_sample();

    // the former user's weight, and a neighbour that stays enabled
    est_beats[est_count++] = estimate_beat(NEIGHBOUR, 1, 0, 4, 9000, 3000);
    est_beats[est_count++] = estimate_beat(TRACKED, 1, 0, 6, 16000, -8000);
    while (dut.u_path0.u_ctx_est_prev.u_macro.memory[128 + TRACKED] === 32'd0) @(posedge core_clk);
    weight = dut.u_path0.u_ctx_est_prev.u_macro.memory[128 + TRACKED];
    $display("former user's weight %h, phase word %s", weight, phase_text(phase_word()));
    est_beats[est_count++] = estimate_beat(TRACKED, 0, 0, 6, 16000, -8000);
    while (dut.u_path0.u_ctx_est_prev.u_macro.memory[TRACKED][7] !== 1'b0) @(posedge core_clk);
    wait_cycles(2 * INTERVAL_CYCLES);

    // switch-on early in an interval, then the symbol
    origin = interval_origin(first);
    while (origin < cycle + 10) origin += INTERVAL_CYCLES;
    wait (cycle >= origin + 5);
    est_beats[est_count++] = estimate_beat(TRACKED, 1, 0, 10, -12000, 6000);
    while (dut.u_path0.u_ctx_est_prev.u_macro.memory[TRACKED][7] !== 1'b1) @(posedge core_clk);
    switch_cycle = cycle;
    sym_beats[sym_count++] = symbol_beat(TRACKED, 1000, 3000, 100, 0);
    wait (sym_next[DUT] == sym_count);
    symbol_slot = sym_taken_cycle[sym_count - 1] + 4 - (origin + 1);
    while (symbol_slot % 5 != 4) symbol_slot++;
    $display("switch-on seen in interval cycle %0d, symbol taken in interval cycle %0d, visit in %0d",
             switch_cycle - origin, symbol_slot, TRACKED_VISIT);
    if (switch_cycle - origin >= symbol_slot || symbol_slot + 4 >= TRACKED_VISIT - 2)
      fail("stimulus: the symbol does not fall between the switch-on and the visit");
    // the estimate word shows the switch-on about seven cycles after its free slot
    if (switch_cycle - origin - 7 >= NEIGHBOUR_VISIT || NEIGHBOUR_VISIT + 5 > symbol_slot)
      fail("stimulus: the neighbour's visit does not fall between the switch-on and the symbol");
    if (dut.u_path0.u_ctx_est_prev.u_macro.memory[NEIGHBOUR][7] !== 1'b1)
      fail("stimulus: the neighbour is not enabled");
    if (last_interval_origin != origin)
      fail($sformatf("stimulus: the interval started at cycle %0d, not at %0d as the lock gives",
                     last_interval_origin, origin));
    if (phase_word() !== 32'd0)
      fail($sformatf("the switch-on left the phase word at %s", phase_text(phase_word())));

    wait (cycle >= origin + TRACKED_VISIT - 1);
    if (phase_word() !== 32'd0)
      fail($sformatf("phase word of context %0d is %s at its first visit after the switch-on, expected 0",
                     TRACKED, phase_text(phase_word())));
    wait (cycle >= origin + INTERVAL_CYCLES + 20);
    if (phase_word() !== 32'd0)
      fail($sformatf("phase word of context %0d is %s after its first visit after the switch-on, expected 0",
                     TRACKED, phase_text(phase_word())));

    // a symbol after the visit uses the new user's weight
    sym_beats[sym_count++] = symbol_beat(TRACKED, 1000, 3000, 100, 0);
    wait (sym_next[DUT] == sym_count);
    wait_cycles(20);
    $display("after a second symbol, the phase word is %s", phase_text(phase_word()));
    if (phase_word() === 32'd0)
      fail("a symbol after the first visit left the phase word at 0, so no symbol reaches the context");
  endtask

  // Locked at Dly 40, dut gets a fabric reset alone of 70 ns and a write of 1 to CTRL whose
  // address phase falls in the third fabric cycle after the release. The core must first take the reset
  // values, which unlock the timebase and close the readies, and then the write, so that it locks
  // on a later slot start with Dly 0.
  task automatic fabric_reset_write();
    int index;
    stream_on = 1;
    check_exact = 1;
    configure(DUT, 10'd40);
    lock(DUT, 10'd40);
    wait (sample_count >= lock_sample[0] + 60);

    @(posedge fabric_clk);
    #(3.0);
    fabric_rst_n = 0;
    repeat (7) @(posedge fabric_clk);
    #(3.0);
    fabric_rst_n = 1;
    @(posedge fabric_clk);
    write_register(DUT, CTRL, 32'h1);

    wait_register(DUT, "configuration after the fabric reset", STATUS, 32'h1, 32'h1, POLL_LIMIT);
    expect_register(DUT, "STATUS.locked after the fabric reset", STATUS, 32'h2, 32'h0);
    if (chip_ready_seen[DUT] !== 1'b0) fail("chip_ready is still 1 after the fabric reset");
    expect_register(DUT, "CTRL written in the third cycle", CTRL, 32'h1, 32'h1);
    expect_register(DUT, "DELAY after the fabric reset", DELAY, 32'h3ff, 32'h0);

    slot_start(index);
    note_lock(index, 0);
    wait_register(DUT, "lock after the fabric reset", STATUS, 32'h2, 32'h2, POLL_LIMIT);
    wait (sample_count >= index + 60);
    wait_cycles(OUTPUT_LATENCY + 2);
    $display("%0d outputs checked against the delayed input", outputs_checked);
  endtask

  // BIST runs with a planted fault. In the first, fabric_rst_n is low for 150 ns around the end
  // of the run. In the second, it is low for 150 ns and lets the fabric side out of reset
  // (second fabric edge after the release) one to two core cycles before the run ends. The last
  // run's result is read before a fabric reset. A run from idle takes a fixed time from its start
  // in the core, which a first run measures.
  task automatic fabric_reset_bist();
    real run_time;
    real end_time;
    real release_time;
    real fabric_out;
    logic [31:0] data;
    if (fault_mask == 0) fail("fabric_reset_bist needs a fault planted with +fault");
    stream_on = 1;
    configure(DUT, 10'd40);

    bist_run("first run", fault_mask);
    run_time = done_rise_time - active_rise_time;
    $display("a run takes %0.0f cycles from its start in the core to done", run_time / core_period);

    // the run ends while fabric_rst_n is low
    configure(DUT, 10'd40);
    write_register(DUT, BIST_START, 32'h1);
    wait (bist_active_seen);
    end_time = active_rise_time + run_time;
    #(end_time - 75.0 - $realtime);
    fabric_rst_n = 0;
    #(150.0);
    fabric_rst_n = 1;
    wait (!bist_active_seen);
    $display("run ended %0.1f ns after fabric_rst_n fell, which was low for 150 ns", done_rise_time - (end_time - 75.0));
    if (done_rise_time <= end_time - 75.0 || done_rise_time >= end_time + 75.0)
      fail("stimulus: the run did not end while fabric_rst_n was low");
    wait_register(DUT, "run that ended in the fabric reset, BIST done", BIST_STATUS, 32'h3, 32'h1, POLL_LIMIT);
    expect_register(DUT, "run that ended in the fabric reset, BIST result", BIST_FAIL, 32'hff_ffff,
                    32'(fault_mask));
    wait_cycles(200);
    expect_register(DUT, "run that ended in the fabric reset, later", BIST_STATUS, 32'h3, 32'h1);
    expect_register(DUT, "run that ended in the fabric reset, later", BIST_FAIL, 32'hff_ffff, 32'(fault_mask));

    // the fabric side leaves reset at the last fabric edge half a core cycle or more before the end
    configure(DUT, 10'd40);
    write_register(DUT, BIST_START, 32'h1);
    wait (bist_active_seen);
    end_time = active_rise_time + run_time;
    fabric_out = fabric_edge_time + fabric_period * $floor((end_time - 0.5 * core_period - fabric_edge_time)
                                                           / fabric_period);
    release_time = fabric_out - 2.0 * fabric_period + 3.0;
    #(release_time - 150.0 - $realtime);
    fabric_rst_n = 0;
    #(150.0);
    fabric_rst_n = 1;
    repeat (2) @(posedge fabric_clk);
    if ($realtime - fabric_out > 0.01 || fabric_out - $realtime > 0.01) fail("stimulus: the fabric edges are not where the bench expects them");
    wait (!bist_active_seen);
    $display("run ended %0.2f core cycles after the fabric side left reset", (done_rise_time - fabric_out) / core_period);
    if (done_rise_time <= fabric_out || done_rise_time - fabric_out > 3.0 * core_period)
      fail("stimulus: the run did not end within three core cycles after the fabric side left reset");
    wait_register(DUT, "run that ended after the fabric reset, BIST done", BIST_STATUS, 32'h3, 32'h1, POLL_LIMIT);
    expect_register(DUT, "run that ended after the fabric reset, BIST result", BIST_FAIL, 32'hff_ffff,
                    32'(fault_mask));

    // a result read before a fabric reset is not taken again
    configure(DUT, 10'd40);
    bist_run("run read before the fabric reset", fault_mask);
    @(posedge fabric_clk);
    #(3.0);
    fabric_rst_n = 0;
    #(75.0);
    fabric_rst_n = 1;
    repeat (2) @(posedge fabric_clk);
    expect_register(DUT, "result read before the fabric reset", BIST_STATUS, 32'h3, 32'h0);
    expect_register(DUT, "result read before the fabric reset", BIST_FAIL, 32'hff_ffff, 32'h0);
    wait_cycles(300);
    read_register(DUT, BIST_STATUS, data);
    if (data[1:0] !== 2'b00)
      fail($sformatf("BIST_STATUS reads %b 300 cycles after the fabric reset, so an old result was taken again",
                     data[1:0]));
    expect_register(DUT, "result read before the fabric reset, later", BIST_FAIL, 32'hff_ffff, 32'h0);
  endtask

  // A core reset of 60, 80 or 100 ns at points from 15 to 5,000 cycles after the write of
  // BIST_START, each in its own run from idle. No macro may see an access next to a change of its BIST_EN. The run
  // is abandoned, and a last run must pass.
  task automatic core_reset_in_march();
    int points [7] = '{15, 30, 45, 300, 1800, 3500, 5000};
    int start_cycle;
    int faults_before;
    bit banks_in_bist;
    bit partitions_in_bist;
    bit partitions_seen = 0;
    stream_on = 1;
    configure(DUT, 10'd40);
    foreach (points[n]) begin
      faults_before = rgn_edges_pkg::bist_en_faults;
      rgn_edges_pkg::first_bist_en_fault = "";
      write_register(DUT, BIST_START, 32'h1);
      start_cycle = cycle;
      wait (cycle >= start_cycle + points[n]);
      banks_in_bist = dut.u_ant_bank0.u_macro.A_BIST_EN === 1'b1;
      partitions_in_bist = dut.u_path0.u_ctx_phase.u_macro.A_BIST_EN === 1'b1;
      partitions_seen |= partitions_in_bist;
      pulse_core_reset(60.0 + 20.0 * (n % 3));
      wait_cycles(4);
      $display("core reset of %0d ns %0d cycles after BIST_START: BIST_EN of the banks %0d, of the partitions %0d",
               60 + 20 * (n % 3), points[n], banks_in_bist, partitions_in_bist);
      if (points[n] == 30 && !banks_in_bist)
        fail("stimulus: the banks are not in BIST 30 cycles after the start");
      if (rgn_edges_pkg::bist_en_faults != faults_before)
        fail($sformatf("core reset %0d cycles after BIST_START: %0d macro ports saw an access next to a change of BIST_EN, first %s",
                       points[n], rgn_edges_pkg::bist_en_faults - faults_before, rgn_edges_pkg::first_bist_en_fault));
      wait_register(DUT, "configuration after the core reset", STATUS, 32'h1, 32'h1, POLL_LIMIT);
      expect_register(DUT, "abandoned run", BIST_STATUS, 32'h3, 32'h0);
    end
    if (!partitions_seen) fail("stimulus: no core reset fell while the partitions were in BIST");
    bist_run("run after the core resets", 0);
  endtask

  // CTRL 0 and then 1 unlock dut in the interval of sample ik. The stream stops after sample
  // ik + last_before, misses the given number of samples on its grid, and restarts shift cycles
  // later. The sample slot_after samples after the restart carries the slot start, on which dut
  // must lock. Outputs from the restart to the last whose taps reach a sum from before the stop
  // are left out of the scoring.
  task automatic stop_and_relock(input string what, input int last_before, input int missing, input int shift,
                                 input int slot_after, input int least_words, output int first_scored);
    int ik;
    int origin;
    int stop_cycle;
    int restart;
    int slot_sample;
    int held;
    int new_first;
    int old_last;
    int new_seen;
    ik = first_interval_sample();
    while (future_sample_cycle(ik) < cycle + 30) ik += INTERVAL_SAMPLES;
    origin = interval_origin(ik);
    restart = ik + last_before + 1;
    slot_sample = restart + slot_after;
    wait (cycle >= origin - 2);
    fork
      begin
        write_register(DUT, CTRL, 32'h0);
        write_register(DUT, CTRL, 32'h1);
        wait_register(DUT, "CTRL 1 after CTRL 0", STATUS, 32'h1, 32'h1, POLL_LIMIT);
      end
      begin
        wait (sample_count >= restart);
        stop_cycle = sample_cycle[restart - 1] + SAMPLE_SPACING;
        next_sample_cycle = sample_cycle[restart - 1] + SAMPLE_SPACING * (missing + 1) + shift;
        free_first[free_count] = restart;
        free_last[free_count] = MAX_SAMPLES;
        free_count++;
        if (slot_after == 0) slot_start_wanted = 1;
        wait (sample_count > restart);
        held = words_held(restart);
      end
    join
    if (slot_after > 0) begin
      wait (sample_count >= slot_sample);
      slot_start_wanted = 1;
    end
    wait (!slot_start_wanted);
    note_lock(slot_sample_index(slot_sample), RELOCK_DELAY);
    new_first = first_interval_sample();
    first_scored = (new_first > ik + INTERVAL_SAMPLES ? new_first : ik + INTERVAL_SAMPLES)
                   + REGEN_LATENCY + SHAPING_REACH;
    free_last[free_count - 1] = first_scored - 1;
    wait_register(DUT, {what, ": lock after the restart"}, STATUS, 32'h2, 32'h2, POLL_LIMIT);
    wait (sample_count > new_first + 1);

    old_last = -1;
    new_seen = -1;
    for (int n = 0; n < interval_count; n++) begin
      if (interval_sample[n] < restart) old_last = n;
      else if (new_seen < 0) new_seen = n;
    end
    $display("%s: interval at sample %0d from cycle %0d, unlock seen in cycle %0d, stream stopped after sample %0d",
             what, ik, origin, unlock_cycle, restart - 1);
    $display("%s: %0d samples missing, restart in cycle %0d (%0d cycles off the old grid) with sample %0d",
             what, (sample_cycle[restart] - sample_cycle[restart - 1]) / SAMPLE_SPACING - 1, sample_cycle[restart],
             (sample_cycle[restart] - sample_cycle[restart - 1]) % SAMPLE_SPACING, restart);
    $display("%s: slot start on sample %0d in cycle %0d, lock seen in cycle %0d", what, slot_sample,
             sample_cycle[slot_sample], lock_cycle);
    $display("%s: %0d sum words of partition 0 waited over the stop, first interval of the new lock at sample %0d",
             what, held, new_seen < 0 ? -1 : interval_sample[new_seen]);

    if (old_last < 0 || interval_sample[old_last] != ik || interval_start_cycle[old_last] != origin)
      fail($sformatf("stimulus: %s: the last interval before the stop is not that of sample %0d from cycle %0d",
                     what, ik, origin));
    if (unlock_cycle < origin || unlock_cycle >= stop_cycle)
      fail($sformatf("stimulus: %s: unlock in cycle %0d, not between the interval start in cycle %0d and the stop in cycle %0d",
                     what, unlock_cycle, origin, stop_cycle));
    if (sample_cycle[restart] - sample_cycle[restart - 1] != SAMPLE_SPACING * (missing + 1) + shift || missing < 1)
      fail($sformatf("stimulus: %s: samples %0d and %0d are %0d cycles apart", what, restart - 1, restart,
                     sample_cycle[restart] - sample_cycle[restart - 1]));
    if (sample_cycle[slot_sample] - sample_cycle[ik] < INTERVAL_CYCLES)
      fail($sformatf("stimulus: %s: the slot start comes %0d cycles after the interval start", what,
                     sample_cycle[slot_sample] - sample_cycle[ik]));
    if (lock_cycle <= sample_cycle[slot_sample] || lock_cycle > sample_cycle[slot_sample] + 4)
      fail($sformatf("stimulus: %s: dut did not lock on the slot start of sample %0d in cycle %0d (lock seen in cycle %0d)",
                     what, slot_sample, sample_cycle[slot_sample], lock_cycle));
    if (new_seen < 0 || interval_sample[new_seen] != new_first)
      fail($sformatf("stimulus: %s: the first interval after the restart is not at sample %0d", what, new_first));
    if (held < least_words)
      fail($sformatf("stimulus: %s: %0d sum words waited over the stop, fewer than %0d", what, held, least_words));
  endtask

  // sum words that had arrived when a sample came, for visits that no earlier sample's filter reached
  function automatic int words_held(input int index);
    int held;
    held = 0;
    for (int word = 0; word < sum_words[0]; word++)
      if (interval_sample[word / INTERVAL_CHIPS] + 2 * (word % INTERVAL_CHIPS) >= index - REGEN_LATENCY + SHAPING_REACH)
        held++;
    return held;
  endfunction

  function automatic int slot_sample_index(input int wanted);
    if (slot_start_index != wanted)
      fail($sformatf("stimulus: the slot start went on sample %0d, not on %0d", slot_start_index, wanted));
    return slot_start_index;
  endfunction

  task automatic locked_with_traffic(output int first);
    stream_on = 1;
    half_scale_input = 1;
    slot_parity_wanted = 1;
    score_on = 1;
    configure(DUT, 10'(RELOCK_DELAY));
    two_users();
    traffic_on = 1;
    lock(DUT, 10'(RELOCK_DELAY));
    first = first_interval_sample();
    wait (sample_count >= RELOCK_DELAY + 40);
  endtask

  // The new lock's first interval starts four samples after the interval that the unlock cut,
  // so the two cover visit indices ik + 4 and ik + 5 both.
  task automatic relock_after_stop();
    int first;
    int first_scored;
    locked_with_traffic(first);
    stop_and_relock("relock after stop", 3, 2, 0, 0, 0, first_scored);
    score_stretch("before the stop", first + REGEN_LATENCY + SHAPING_REACH, free_first[0] - 1);
    score_stretch("after the relock", first_scored, first_scored + 79);
  endtask

  // Four long stops, each with more sum words waiting than the shaping needs at a time. The
  // first restarts on the old grid after sample ik + 5 and locks at once, in step with the old
  // intervals. The second begins after sample ik + 1 and restarts 7 cycles off the grid, with
  // the slot start four samples later. The last two lock on the restart sample, inside the
  // visit indices of the interval that the unlock cut: after sample ik + 1 on the old grid, and
  // after sample ik + 3 at 13 cycles off it.
  task automatic relock_after_long_stop();
    int first;
    int first_scored;
    locked_with_traffic(first);
    stop_and_relock("old phase", 5, 30, 0, 0, 5, first_scored);
    score_stretch("before the first stop", first + REGEN_LATENCY + SHAPING_REACH, free_first[0] - 1);
    score_stretch("after the lock on the old grid", first_scored, first_scored + 69);
    stop_and_relock("another phase", 1, 24, 7, 4, 5, first_scored);
    score_stretch("after the lock at another phase", first_scored, first_scored + 69);
    stop_and_relock("two samples into the cut interval", 1, 30, 0, 0, 5, first_scored);
    score_stretch("after the lock two samples into the cut interval", first_scored, first_scored + 69);
    stop_and_relock("four samples into the cut interval", 3, 36, 13, 0, 5, first_scored);
    score_stretch("after the lock four samples into the cut interval", first_scored, first_scored + 69);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test given");
      $display("BENCH FAIL");
      $finish;
    end
    #(0.5);
    core_rst_n = 0;
    fabric_rst_n = 0;
    repeat (16) @(posedge core_clk);
    fabric_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    running = 1;
    wait_cycles(4);
    next_sample_cycle = cycle + 8;
    case (test_name)
      "relock_in_interval": relock_in_interval();
      "switch_on_weight": switch_on_weight();
      "fabric_reset_write": fabric_reset_write();
      "fabric_reset_bist": fabric_reset_bist();
      "core_reset_in_march": core_reset_in_march();
      "relock_after_stop": relock_after_stop();
      "relock_after_long_stop": relock_after_long_stop();
      default: fail($sformatf("no test %s", test_name));
    endcase
    if (rgn_edges_pkg::bist_en_faults > 0)
      fail($sformatf("%0d macro ports saw an access next to a change of BIST_EN, among them %s",
                     rgn_edges_pkg::bist_en_faults, rgn_edges_pkg::first_bist_en_fault));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(100000 * 6.51);
    fail("watchdog: the test did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
