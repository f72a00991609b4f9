module rgn_path_chip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        take_chip,
  input  logic        decide_chip,
  input  logic [34:0] beat,
  input  logic        visit_enabled,
  input  logic [3:0]  visit_user,
  input  logic [6:0]  visit_half_delay,
  input  logic [6:0]  interval_chip,
  input  logic        sweep_active,
  input  logic [7:0]  sweep_address,
  output logic        even_read_enable,
  output logic [7:0]  even_read_address,
  input  logic [31:0] even_read_data,
  output logic        odd_read_enable,
  output logic [7:0]  odd_read_address,
  input  logic [31:0] odd_read_data,
  output logic        even_write_enable,
  output logic        odd_write_enable,
  output logic [7:0]  even_write_address,
  output logic [7:0]  odd_write_address,
  output logic [31:0] write_data,
  output logic [31:0] even_write_mask,
  output logic [31:0] odd_write_mask,
  output logic [23:0] chips,
  output logic        busy
);

  // beat held from its free slot until its write
  logic [34:0] beat_hold;
  logic beat_clk;
  logic write0;
  logic write1;
  logic write2;

  rgn_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (take_chip),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_hold <= beat;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write0 <= 1'b0;
      write1 <= 1'b0;
      write2 <= 1'b0;
    end else begin
      write0 <= decide_chip;
      write1 <= write0;
      write2 <= write1;
    end
  end

  // byte lanes of the two words that a beat spans
  logic [3:0] user;
  logic [6:0] index;
  logic [4:0] first_word;
  logic [3:0] next_pair;
  logic [3:0] even_lane;
  logic [3:0] odd_lane;
  logic [31:0] lane_data;

  assign user = beat_hold[34:31];
  assign index = beat_hold[30:24];
  assign first_word = index[6:2];
  assign next_pair = first_word[4:1] + 4'd1;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [1:0] chip_number;
      logic in_first;
      chip_number = 2'(lane) - index[1:0];
      in_first = (2'(lane) >= index[1:0]);
      even_lane[lane] = (chip_number != 2'd3) && (in_first ^ first_word[0]);
      odd_lane[lane] = (chip_number != 2'd3) && !(in_first ^ first_word[0]);
      case (chip_number)
        2'd0: lane_data[8*lane +: 8] = beat_hold[7:0];
        2'd1: lane_data[8*lane +: 8] = beat_hold[15:8];
        default: lane_data[8*lane +: 8] = beat_hold[23:16];
      endcase
    end
  end

  // visit reads
  logic [6:0] start_chip;
  logic [4:0] start_word;

  assign start_chip = interval_chip - visit_half_delay;
  assign start_word = start_chip[6:2];

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_read_enable <= 1'b0;
      odd_read_enable <= 1'b0;
      even_write_enable <= 1'b0;
      odd_write_enable <= 1'b0;
    end else begin
      even_read_enable <= visit_enabled;
      odd_read_enable <= visit_enabled;
      even_write_enable <= sweep_active || (write2 && (|even_lane));
      odd_write_enable <= sweep_active || (write2 && (|odd_lane));
    end
  end

  always_ff @(posedge clk) begin
    even_read_address <= {visit_user, start_word[4:1] + 4'(start_word[0])};
    odd_read_address <= {visit_user, start_word[4:1]};
  end

  // write word, addresses and masks of the held beat
  logic [7:0] beat_even_address;
  logic [7:0] beat_odd_address;
  logic [31:0] beat_even_mask;
  logic [31:0] beat_odd_mask;

  assign beat_even_address = {user, first_word[0] ? next_pair : first_word[4:1]};
  assign beat_odd_address = {user, first_word[4:1]};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      beat_even_mask[8*lane +: 8] = {8{even_lane[lane]}};
      beat_odd_mask[8*lane +: 8] = {8{odd_lane[lane]}};
    end
  end

  // The write registers follow the held beat, which changes once a chip beat, so
  // they are clocked only in a cycle in which the beat's values differ from theirs.
  // The sweep and the cycle after a beat is taken open the gate by themselves, so
  // the comparison leaves the sweep's values out, and the registers become known
  // in four-state simulation as soon as their beat is.
  logic write_change;
  logic write_clk;

  assign write_change = {beat_even_address, beat_odd_address, lane_data, beat_even_mask, beat_odd_mask}
                     != {even_write_address, odd_write_address, write_data, even_write_mask, odd_write_mask};

  rgn_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_change || write0 || sweep_active),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (sweep_active) begin
      even_write_address <= sweep_address;
      odd_write_address <= sweep_address;
      write_data <= '0;
      even_write_mask <= '1;
      odd_write_mask <= '1;
    end else begin
      even_write_address <= beat_even_address;
      odd_write_address <= beat_odd_address;
      write_data <= lane_data;
      even_write_mask <= beat_even_mask;
      odd_write_mask <= beat_odd_mask;
    end
  end

  // read offsets carried to the read data
  logic [1:0] offset3;
  logic swap3;
  logic [1:0] offset4;
  logic swap4;
  logic [1:0] offset5;
  logic swap5;

  always_ff @(posedge clk) begin
    offset3 <= start_chip[1:0];
    swap3 <= start_word[0];
    offset4 <= offset3;
    swap4 <= swap3;
    offset5 <= offset4;
    swap5 <= swap4;
  end

  // three chips from the two words
  logic [63:0] window;

  assign window = swap5 ? {even_read_data, odd_read_data} : {odd_read_data, even_read_data};

  always_comb begin
    for (int chip = 0; chip < 3; chip++) begin
      chips[8*chip +: 8] = window[8*(32'(offset5) + chip) +: 8];
    end
  end

  assign busy = write0 || write1 || write2 || even_write_enable || odd_write_enable;

endmodule
