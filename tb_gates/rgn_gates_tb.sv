`timescale 1ns/1ps

module rgn_gates_tb;

  localparam int SAMPLE_SPACING = 20;
  localparam int OUTPUT_LATENCY = 8;
  localparam int BUFFER_SAMPLES = 1024;
  localparam int BIST_LIMIT = 12000;
  localparam int POLL_LIMIT = 2000;
  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_BEATS = 256;
  localparam int RESET_NS = 80;
  localparam int SWEEP_CYCLES = 400;
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] DELAY = 16'h0004;
  localparam logic [15:0] BIST_START = 16'h000c;
  localparam logic [15:0] BIST_STATUS = 16'h0010;
  localparam logic [15:0] BIST_FAIL = 16'h0014;
  localparam logic [15:0] STATUS = 16'h0018;

  // clocks and resets
  real core_period = 6.51;
  real fabric_period = 10.0;
  real fabric_phase = 3.7;

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic test_clk = 0;
  logic core_rst_n = 1;
  logic fabric_rst_n = 1;

  // ports
  logic        ant_in_valid = 0;
  logic [31:0] ant_in_data = 0;
  logic        ant_in_slot_start = 0;
  logic        ant_in_slot_parity = 0;
  logic        ant_out_valid;
  logic [31:0] ant_out_data;
  logic        chip_valid = 0;
  logic        chip_ready;
  logic [39:0] chip_data = 0;
  logic        sym_ready;
  logic        est_valid = 0;
  logic        est_ready;
  logic [63:0] est_data = 0;
  logic        ahb_hsel = 0;
  logic [15:0] ahb_haddr = 0;
  logic [1:0]  ahb_htrans = 0;
  logic        ahb_hwrite = 0;
  logic [31:0] ahb_hwdata = 0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [15:0] scan_out;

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
    .ant_out_valid      (ant_out_valid),
    .ant_out_data       (ant_out_data),
    .chip_valid         (chip_valid),
    .chip_ready         (chip_ready),
    .chip_data          (chip_data),
    .sym_valid          (1'b0),
    .sym_ready          (sym_ready),
    .sym_data           (64'd0),
    .est_valid          (est_valid),
    .est_ready          (est_ready),
    .est_data           (est_data),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (3'd2),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (1'b1),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (16'd0),
    .scan_out           (scan_out)
  );

  string test_name;
  int errors = 0;
  int cycle = 0;
  bit running = 0;
  bit readies_closed = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == 31)
      $display("ERROR further errors not shown");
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

  // planted bank fault, taken from the plusarg that the SRAM model reads
  int fault_bank = -1;
  int fault_address = 0;
  int fault_bit = 0;
  int fault_mask = 0;

  initial begin
    string list;
    string kind;
    int value;
    if ($value$plusargs("fault=%s", list)) begin
      for (int n = 0; n < list.len(); n++)
        if (list[n] == ":") list[n] = " ";
      if ($sscanf(list, "u_ant_bank%d %s %d %d %d", fault_bank, kind, fault_address, fault_bit, value) != 5
          || kind != "stuck" || value != 1) begin
        $display("ERROR +fault must plant one stuck-at-1 bit in an antenna bank");
        $display("BENCH FAIL");
        $finish;
      end
      fault_mask = 1 << (20 + fault_bank);
    end
  end

  // outputs, seen between clock edges
  logic out_valid_seen;
  logic [31:0] out_data_seen;
  logic chip_ready_seen;
  logic est_ready_seen;

  always @(negedge core_clk) begin
    out_valid_seen = ant_out_valid;
    out_data_seen = ant_out_data;
    chip_ready_seen = chip_ready;
    est_ready_seen = est_ready;
    if (running && core_rst_n === 1'b1 && cycle > 4
        && $isunknown({ant_out_valid, chip_ready, sym_ready, est_ready}))
      fail($sformatf("unknown control output: out_valid %b ready %b%b%b",
                     ant_out_valid, chip_ready, sym_ready, est_ready));
    if (running && readies_closed && {chip_ready, sym_ready, est_ready} !== 3'b000)
      fail($sformatf("ready %b%b%b while the core has no configuration", chip_ready, sym_ready, est_ready));
    if (running) check_output();
  end

  // antenna stream, one sample every 20 cycles while it runs; a written sample always has the
  // faulty bit at 1, so the fault shows only where nothing was written
  bit stream_on = 0;
  bit slot_start_wanted = 0;
  int lock_index = -1;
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
      data = $urandom;
      if (fault_bank >= 0) data[fault_bit] = 1'b1;
      ant_in_valid <= 1;
      ant_in_data <= data;
      ant_in_slot_start <= slot_start_wanted;
      ant_in_slot_parity <= 0;
      if (slot_start_wanted) lock_index = sample_count;
      slot_start_wanted = 0;
      sample_cycle[sample_count] = cycle;
      sample_data[sample_count] = data;
      sample_count++;
      next_sample_cycle = cycle + SAMPLE_SPACING;
    end
  endtask

  // chip and estimate beats, each held until its transfer
  logic [39:0] chip_beats [MAX_BEATS];
  logic [63:0] est_beats [MAX_BEATS];
  int chip_count = 0;
  int chip_next = 0;
  int est_count = 0;
  int est_next = 0;

  task automatic drive_beats();
    if (chip_valid && chip_ready_seen === 1'b1) chip_next++;
    if (est_valid && est_ready_seen === 1'b1) est_next++;
    chip_valid <= chip_next < chip_count;
    chip_data <= chip_next < chip_count ? chip_beats[chip_next] : {$urandom, $urandom};
    est_valid <= est_next < est_count;
    est_data <= est_next < est_count ? est_beats[est_next] : {$urandom, $urandom};
  endtask

  always @(posedge core_clk) begin
    if (running) begin
      cycle++;
      drive_sample();
      drive_beats();
    end
  end

  // register port, inputs change one nanosecond after the fabric edge
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data);
    @(posedge fabric_clk);
    #(1.0);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(posedge fabric_clk);
    #(1.0);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : $urandom;
    @(negedge fabric_clk);
    read_data = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    transfer(1, address, data, ignored);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    transfer(0, address, 0, data);
    if ($isunknown(data)) fail($sformatf("read of %h returns %h", address, data));
  endtask

  task automatic expect_register(input string what, input logic [15:0] address, input logic [31:0] mask,
                                 input logic [31:0] value);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // reads until the masked data equals the value, for at most the given core cycles
  task automatic wait_register(input string what, input logic [15:0] address, input logic [31:0] mask,
                               input logic [31:0] value, input int limit);
    logic [31:0] data;
    int from;
    from = cycle;
    do begin
      read_register(address, data);
    end while ((data & mask) !== (value & mask) && cycle - from < limit);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: %h still reads %h after %0d cycles, waiting for %h under mask %h",
                     what, address, data, cycle - from, value, mask));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // a reset of one domain or both, held for RESET_NS from a point between clock edges
  task automatic pulse_reset(input bit core, input bit fabric);
    #(1.7);
    if (core) core_rst_n = 0;
    if (fabric) fabric_rst_n = 0;
    #(RESET_NS);
    if (core) core_rst_n = 1;
    if (fabric) fabric_rst_n = 1;
  endtask

  task automatic configure(input logic [9:0] delay);
    write_register(DELAY, 32'(delay));
    write_register(CTRL, 32'h1);
    wait_register("configuration", STATUS, 32'h1, 32'h1, POLL_LIMIT);
  endtask

  // the partitions sweep their macros for 256 cycles after reset, and the timebase locks only then
  task automatic lock();
    wait (cycle >= SWEEP_CYCLES);
    slot_start_wanted = 1;
    wait_register("lock", STATUS, 32'h2, 32'h2, POLL_LIMIT);
  endtask

  // a BIST run from its start to done, with its result
  task automatic bist_run(input string what, input int expected_fail);
    write_register(BIST_START, 32'h1);
    wait_register({what, ", BIST busy"}, BIST_STATUS, 32'h3, 32'h2, POLL_LIMIT);
    wait_register({what, ", BIST done"}, BIST_STATUS, 32'h3, 32'h1, BIST_LIMIT);
    expect_register({what, ", BIST result"}, BIST_FAIL, 32'hff_ffff, 32'(expected_fail));
  endtask

  // Cancelled samples. With no context enabled, or before any interval has run since a BIST run,
  // the regenerated signal is zero, so each output is the input sample Dly samples before, or zero
  // where that sample was not written since the buffer last started to fill.
  localparam int NOT_CHECKED = 0;
  localparam int EXACT = 1;
  localparam int REGENERATING = 2;
  localparam int AFTER_BIST = 3;

  int check_mode = NOT_CHECKED;
  int delay_locked = 0;
  int fill_first = 0;
  int last_output_cycle = 0;
  int outputs_checked = 0;
  int regenerated_outputs = 0;
  int fault_reads = 0;
  int fault_first_read = -1;
  bit refilled = 0;

  function automatic int sample_at(input int at);
    for (int n = sample_count - 1; n >= 0 && sample_cycle[n] >= at; n--)
      if (sample_cycle[n] == at) return n;
    return -1;
  endfunction

  function automatic bit faulty_position(input int source);
    return fault_bank >= 0 && ((source % BUFFER_SAMPLES) + BUFFER_SAMPLES) % BUFFER_SAMPLES
                              == 4 * fault_address + fault_bank;
  endfunction

  // Dly changes at the lock, and the sample that locks is left out
  task automatic check_output();
    int index;
    int source;
    logic [31:0] expected;
    if (out_valid_seen !== 1'b1 || check_mode == NOT_CHECKED) return;
    index = sample_at(cycle - OUTPUT_LATENCY);
    if (index < 0) begin
      fail($sformatf("ant_out_valid with no sample %0d cycles before", OUTPUT_LATENCY));
      return;
    end

    // no output leaves during BIST, so the first one after the gap is the first sample of the new fill
    if (check_mode == AFTER_BIST && cycle - last_output_cycle > SAMPLE_SPACING) begin
      fill_first = index;
      check_mode = EXACT;
      refilled = 1;
    end
    last_output_cycle = cycle;
    source = index - ((lock_index >= 0 && index > lock_index) ? delay_locked : 0);
    expected = source >= fill_first ? sample_data[source] : 32'd0;
    if (check_mode != EXACT || index == lock_index) begin
      if (out_data_seen !== expected) regenerated_outputs++;
      return;
    end
    if (refilled && source < fill_first && faulty_position(source)) begin
      if (fault_reads == 0) fault_first_read = index;
      fault_reads++;
    end
    outputs_checked++;
    if (out_data_seen !== expected)
      fail($sformatf("sample %0d: expected %h (sample %0d, buffer filled from sample %0d), got %h",
                     index, expected, source, fill_first, out_data_seen));
  endtask

  // Tests

  // After a BIST run the antenna buffer is empty: with the delay longer than the fill since the
  // run, every cancelled sample is zero, also where a bank word holds a stuck bit.
  task automatic fill_after_bist();
    int first;
    if (fault_bank < 0) fail("fill_after_bist needs a planted bank fault");
    stream_on = 1;
    check_mode = EXACT;
    configure(10'd1000);
    delay_locked = 1000;
    lock();

    // the fill since reset passes the delay before the run
    wait (sample_count >= 1100);
    check_mode = AFTER_BIST;
    bist_run("fill_after_bist", fault_mask);
    wait (check_mode == EXACT);
    first = fill_first;
    wait (fault_reads > 0 || sample_count >= first + 1000);
    wait_cycles(20 * SAMPLE_SPACING);
    if (fault_reads == 0)
      fail("no output read the faulty bank word while the buffer had to be empty");
    else
      $display("the buffer filled again from sample %0d, and the faulty word was read at sample %0d",
               first, fault_first_read);
  endtask

  // Regeneration runs before each BIST start, and each output after the run is the delayed input
  // alone until an interval runs again. The first start falls while the canceller runs. The others
  // follow a stop (CTRL enable 0) in the last interval, on samples 11 to 13 after its start, while
  // the interval's sum words wait for their samples.
  task automatic traffic_bist();
    int offsets [4] = '{0, 11, 12, 13};
    stream_on = 1;
    delay_locked = 40;
    for (int run = 0; run < 4; run++) begin
      int from;
      int last_interval;
      check_mode = REGENERATING;
      regenerated_outputs = 0;
      configure(10'd40);

      // user 0 of partition 0: every chip index, and its eight contexts switched on
      for (int n = 0; n < 43; n++)
        chip_beats[chip_count++] = {6'd0, 7'(3 * n), 3'd0, 8'h53, 8'hb5, 8'h7c};
      for (int path_context = 0; path_context < 8; path_context++)
        est_beats[est_count++] = {9'(path_context), 1'b1, 1'b0, 8'(2 * (path_context % 4)), 13'd0,
                                  16'sd16000, -16'sd8000};
      lock();
      from = sample_count;
      wait ((regenerated_outputs >= 20 && chip_next == chip_count && est_next == est_count)
            || sample_count >= from + 400);
      if (regenerated_outputs < 20)
        fail($sformatf("run %0d: the output shows no regenerated signal before the BIST start", run));

      // with Dly 40, A(iL) is even, so intervals start on the lock sample and every sixth after it
      check_mode = AFTER_BIST;
      if (offsets[run] == 0) begin
        bist_run($sformatf("traffic run %0d", run), 0);
      end else begin
        wait ((sample_count - 1 - lock_index) % 6 == 1);
        last_interval = sample_count - 2;
        write_register(CTRL, 32'h0);
        wait_register("stop", STATUS, 32'h3, 32'h1, POLL_LIMIT);
        wait (sample_count >= last_interval + offsets[run]);
        bist_run($sformatf("traffic run %0d", run), 0);
      end
      wait (check_mode == EXACT);
      from = fill_first;
      wait (sample_count >= from + 80);
      $display("run %0d: the outputs after the BIST run are the delayed input from sample %0d", run, from);
    end
  endtask

  // A core reset alone abandons a BIST run: the fabric side clears busy, keeps BIST_FAIL and
  // takes the next start. The reset falls while the start crosses to the core, because one
  // inside the March switches BIST_EN next to an access, which the SRAM models refuse.
  task automatic core_reset_in_bist();
    stream_on = 1;
    configure(10'd40);
    bist_run("first run", fault_mask);

    // a core reset while idle keeps the result
    pulse_reset(1, 0);
    wait_register("configuration after an idle core reset", STATUS, 32'h1, 32'h1, POLL_LIMIT);
    expect_register("idle core reset", BIST_STATUS, 32'h3, 32'h1);
    expect_register("idle core reset", BIST_FAIL, 32'hff_ffff, 32'(fault_mask));

    // a core reset one nanosecond after the fabric edge that takes the start
    write_register(BIST_START, 32'h1);
    @(posedge fabric_clk);
    #(1.0);
    core_rst_n = 0;
    #(RESET_NS);
    core_rst_n = 1;
    wait_register("configuration after a core reset in BIST", STATUS, 32'h1, 32'h1, POLL_LIMIT);
    expect_register("abandoned run", BIST_STATUS, 32'h3, 32'h0);
    expect_register("abandoned run", BIST_FAIL, 32'hff_ffff, 32'h0);
    wait_cycles(BIST_LIMIT);
    expect_register("abandoned run, later", BIST_STATUS, 32'h3, 32'h0);

    bist_run("run after the core reset", fault_mask);
  endtask

  // A fabric reset alone during a BIST run leaves the run going; its result is taken into
  // BIST_FAIL when it finishes.
  task automatic fabric_reset_in_bist();
    stream_on = 1;
    configure(10'd40);
    write_register(BIST_START, 32'h1);
    wait_register("BIST busy", BIST_STATUS, 32'h3, 32'h2, POLL_LIMIT);
    wait_cycles(1500);
    pulse_reset(0, 1);
    wait_cycles(8);
    expect_register("fabric reset in BIST", BIST_STATUS, 32'h3, 32'h0);
    expect_register("fabric reset in BIST", BIST_FAIL, 32'hff_ffff, 32'h0);
    wait_register("run across the fabric reset, BIST done", BIST_STATUS, 32'h3, 32'h1, BIST_LIMIT);
    expect_register("run across the fabric reset, BIST result", BIST_FAIL, 32'hff_ffff, 32'(fault_mask));

    // the fabric sent its reset values, so the core needs CTRL again before the next start
    configure(10'd40);
    bist_run("run after the fabric reset", fault_mask);
  endtask

  // Both resets together, the fabric's held past the sweep: the core leaves reset with no
  // configuration, so a slot start then must not lock it, whatever the fabric held before.
  task automatic both_resets();
    int release_cycle;
    stream_on = 1;
    configure(10'd40);
    lock();

    #(1.7);
    core_rst_n = 0;
    fabric_rst_n = 0;
    #(RESET_NS);
    core_rst_n = 1;
    release_cycle = cycle;
    readies_closed = 1;
    wait (cycle >= release_cycle + SWEEP_CYCLES);
    slot_start_wanted = 1;
    wait (cycle >= release_cycle + SWEEP_CYCLES + 10 * SAMPLE_SPACING);
    fabric_rst_n = 1;

    // the fabric sends its reset values, CTRL enable 0
    wait_register("configuration after both resets", STATUS, 32'h1, 32'h1, POLL_LIMIT);
    expect_register("after both resets", STATUS, 32'h2, 32'h0);
    readies_closed = 0;
    configure(10'd40);
    slot_start_wanted = 1;
    wait_register("lock after the configuration", STATUS, 32'h2, 32'h2, POLL_LIMIT);
    wait_cycles(4);
    if (chip_ready_seen !== 1'b1) fail("chip_ready is 0 once the timebase has locked");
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
      "fill_after_bist": fill_after_bist();
      "traffic_bist": traffic_bist();
      "core_reset_in_bist": core_reset_in_bist();
      "fabric_reset_in_bist": fabric_reset_in_bist();
      "both_resets": both_resets();
      default: fail($sformatf("no test %s", test_name));
    endcase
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
    #(200000 * 6.51);
    fail("watchdog: the test did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
