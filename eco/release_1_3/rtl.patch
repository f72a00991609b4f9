diff -ruN -x __pycache__ a/rtl/rgn_path.sv b/rtl/rgn_path.sv
--- a/rtl/rgn_path.sv
+++ b/rtl/rgn_path.sv
@@ -44,7 +44,25 @@
   logic [4:0] cfg_ki_q;
   logic bist_start_q;
 
-  always_ff @(posedge core_clk or negedge core_rst_n) begin
+  // The timebase and settings change a few times an interval at most, so the
+  // port registers are clocked only in a cycle in which one of them takes a new
+  // value. The sweep after reset keeps the gate open as well, so that registers
+  // without a reset start known in four-state simulation.
+  logic sweep_active;
+  logic port_change;
+  logic port_clk;
+
+  assign port_change = {time_start, time_chip, time_parity, cfg_enable, cfg_kp, cfg_ki, bist_start}
+                    != {time_start_q, time_chip_q, time_parity_q, cfg_enable_q, cfg_kp_q, cfg_ki_q, bist_start_q};
+
+  rgn_clock_gate u_port_gate (
+    .clk         (core_clk),
+    .enable      (port_change || sweep_active || !core_rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (port_clk)
+  );
+
+  always_ff @(posedge port_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       time_start_q <= 1'b0;
       cfg_enable_q <= 1'b0;
@@ -60,7 +78,7 @@
     end
   end
 
-  always_ff @(posedge core_clk) begin
+  always_ff @(posedge port_clk) begin
     time_chip_q <= time_chip;
     time_parity_q <= time_parity;
   end
@@ -156,6 +174,7 @@
   rgn_path_sequencer u_sequencer (
     .clk               (core_clk),
     .rst_n             (core_rst_n),
+    .scan_en           (scan_en),
     .time_start        (time_start_q),
     .time_chip         (time_chip_q),
     .time_parity       (time_parity_q),
@@ -198,7 +217,6 @@
   logic bist_b_enable;
   logic [7:0] bist_b_address;
   logic [31:0] bist_b_data;
-  logic sweep_active;
   logic [7:0] sweep_address;
   logic context_busy;
   logic chip_busy;
@@ -207,6 +225,7 @@
   rgn_path_bist u_bist (
     .clk            (core_clk),
     .rst_n          (core_rst_n),
+    .scan_en        (scan_en),
     .bist_start     (bist_start_q),
     .idle           (!interval_active && !context_busy && !chip_busy),
     .read_data      (macro_read_data),
@@ -262,6 +281,7 @@
   rgn_path_context u_context (
     .clk                    (core_clk),
     .rst_n                  (core_rst_n),
+    .scan_en                (scan_en),
     .decide_visit           (decide_visit),
     .decide_correction      (decide_correction),
     .decide_estimate        (decide_estimate),
@@ -337,6 +357,7 @@
   rgn_path_chip u_chip (
     .clk                (core_clk),
     .rst_n              (core_rst_n),
+    .scan_en            (scan_en),
     .take_chip          (take_chip),
     .decide_chip        (decide_chip),
     .beat               (chip_head),
diff -ruN -x __pycache__ a/rtl/rgn_path_bist.sv b/rtl/rgn_path_bist.sv
--- a/rtl/rgn_path_bist.sv
+++ b/rtl/rgn_path_bist.sv
@@ -1,6 +1,7 @@
 module rgn_path_bist (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        bist_start,
   input  logic        idle,
   input  logic [31:0] read_data [5],
@@ -39,6 +40,8 @@
   logic step;
   logic pass;
   logic after_test;
+  logic compare1;
+  logic compare2;
 
   // march c- elements: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
   logic is_read;
@@ -95,7 +98,21 @@
     endcase
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The control registers hold while the partition runs, so they share a clock
+  // gate. The state itself only repeats RUN in those cycles.
+  logic control_load;
+  logic control_clk;
+
+  assign control_load = (state != RUN) || bist_start || compare2;
+
+  rgn_clock_gate u_control_gate (
+    .clk         (clk),
+    .enable      (control_load || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (control_clk)
+  );
+
+  always_ff @(posedge control_clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= SWEEP;
       guard <= '0;
@@ -104,11 +121,9 @@
       step <= 1'b0;
       pass <= 1'b0;
       after_test <= 1'b0;
-      run_ready <= 1'b0;
       bist_done <= 1'b0;
     end else begin
       state <= state_next;
-      run_ready <= (state_next == RUN);
       if (bist_start && (state == SWEEP || state == RUN)) begin
         bist_done <= 1'b0;
         after_test <= 1'b1;
@@ -146,6 +161,14 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      run_ready <= 1'b0;
+    end else begin
+      run_ready <= (state_next == RUN);
+    end
+  end
+
   assign sweep_active = (state == SWEEP);
   assign sweep_address = address;
   assign running = (state == RUN);
@@ -155,11 +178,43 @@
   logic [7:0] march_address;
   logic march;
   logic expect_pin;
+  logic expect1;
+  logic expect2;
+  logic bist_en_next;
+  logic port_a_enable_next;
+  logic port_a_write_next;
+  logic port_a_read_next;
+  logic port_b_enable_next;
 
   assign march = (state == MARCH);
   assign march_address = descending ? ~address : address;
+  assign bist_en_next = march || (state == ENTER && guard != 2'd0) || (state == LEAVE && guard < 2'd2);
+  assign port_a_enable_next = march && (is_read || (is_write && !pass));
+  assign port_a_write_next = march && is_write && !pass;
+  assign port_a_read_next = march && is_read;
+  assign port_b_enable_next = march && is_write && pass;
+
+  // The pins and their compare stages hold outside a test, so their clock runs
+  // only in a cycle in which one of them takes a new value. The sweep after reset
+  // opens it too, so that the pins start known in four-state simulation.
+  logic pins_change;
+  logic pins_clk;
+
+  assign pins_change = {bist_en_next, port_a_enable_next, port_a_write_next, port_a_read_next,
+                        port_b_enable_next, march_address, {32{write_ones}}, march_address,
+                        {32{write_ones}}, expect_ones, port_a_read, compare1, expect_pin, expect1}
+                    != {bist_en, port_a_enable, port_a_write, port_a_read,
+                        port_b_enable, port_a_address, port_a_data, port_b_address,
+                        port_b_data, expect_pin, compare1, compare2, expect1, expect2};
+
+  rgn_clock_gate u_pins_gate (
+    .clk         (clk),
+    .enable      (pins_change || sweep_active || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (pins_clk)
+  );
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge pins_clk or negedge rst_n) begin
     if (!rst_n) begin
       bist_en <= 1'b0;
       port_a_enable <= 1'b0;
@@ -167,15 +222,15 @@
       port_a_read <= 1'b0;
       port_b_enable <= 1'b0;
     end else begin
-      bist_en <= march || (state == ENTER && guard != 2'd0) || (state == LEAVE && guard < 2'd2);
-      port_a_enable <= march && (is_read || (is_write && !pass));
-      port_a_write <= march && is_write && !pass;
-      port_a_read <= march && is_read;
-      port_b_enable <= march && is_write && pass;
+      bist_en <= bist_en_next;
+      port_a_enable <= port_a_enable_next;
+      port_a_write <= port_a_write_next;
+      port_a_read <= port_a_read_next;
+      port_b_enable <= port_b_enable_next;
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge pins_clk) begin
     port_a_address <= march_address;
     port_a_data <= {32{write_ones}};
     port_b_address <= march_address;
@@ -184,19 +239,20 @@
   end
 
   // compare at the read registers two cycles after the read
-  logic compare1;
-  logic compare2;
-  logic expect1;
-  logic expect2;
-
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge pins_clk or negedge rst_n) begin
     if (!rst_n) begin
       compare1 <= 1'b0;
       compare2 <= 1'b0;
-      bist_fail <= '0;
     end else begin
       compare1 <= port_a_read;
       compare2 <= compare1;
+    end
+  end
+
+  always_ff @(posedge control_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bist_fail <= '0;
+    end else begin
       if (state == ENTER) begin
         bist_fail <= '0;
       end else if (compare2) begin
@@ -209,7 +265,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge pins_clk) begin
     expect1 <= expect_pin;
     expect2 <= expect1;
   end
diff -ruN -x __pycache__ a/rtl/rgn_path_chip.sv b/rtl/rgn_path_chip.sv
--- a/rtl/rgn_path_chip.sv
+++ b/rtl/rgn_path_chip.sv
@@ -1,6 +1,7 @@
 module rgn_path_chip (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        take_chip,
   input  logic        decide_chip,
   input  logic [34:0] beat,
@@ -29,14 +30,20 @@
 
   // beat held from its free slot until its write
   logic [34:0] beat_hold;
+  logic beat_clk;
   logic write0;
   logic write1;
   logic write2;
 
-  always_ff @(posedge clk) begin
-    if (take_chip) begin
-      beat_hold <= beat;
-    end
+  rgn_clock_gate u_beat_gate (
+    .clk         (clk),
+    .enable      (take_chip),
+    .test_enable (scan_en),
+    .gated_clk   (beat_clk)
+  );
+
+  always_ff @(posedge beat_clk) begin
+    beat_hold <= beat;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -106,6 +113,43 @@
   always_ff @(posedge clk) begin
     even_read_address <= {visit_user, start_word[4:1] + 4'(start_word[0])};
     odd_read_address <= {visit_user, start_word[4:1]};
+  end
+
+  // write word, addresses and masks of the held beat
+  logic [7:0] beat_even_address;
+  logic [7:0] beat_odd_address;
+  logic [31:0] beat_even_mask;
+  logic [31:0] beat_odd_mask;
+
+  assign beat_even_address = {user, first_word[0] ? next_pair : first_word[4:1]};
+  assign beat_odd_address = {user, first_word[4:1]};
+
+  always_comb begin
+    for (int lane = 0; lane < 4; lane++) begin
+      beat_even_mask[8*lane +: 8] = {8{even_lane[lane]}};
+      beat_odd_mask[8*lane +: 8] = {8{odd_lane[lane]}};
+    end
+  end
+
+  // The write registers follow the held beat, which changes once a chip beat, so
+  // they are clocked only in a cycle in which the beat's values differ from theirs.
+  // The sweep and the cycle after a beat is taken open the gate by themselves, so
+  // the comparison leaves the sweep's values out, and the registers become known
+  // in four-state simulation as soon as their beat is.
+  logic write_change;
+  logic write_clk;
+
+  assign write_change = {beat_even_address, beat_odd_address, lane_data, beat_even_mask, beat_odd_mask}
+                     != {even_write_address, odd_write_address, write_data, even_write_mask, odd_write_mask};
+
+  rgn_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_change || write0 || sweep_active),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
+  always_ff @(posedge write_clk) begin
     if (sweep_active) begin
       even_write_address <= sweep_address;
       odd_write_address <= sweep_address;
@@ -113,13 +157,11 @@
       even_write_mask <= '1;
       odd_write_mask <= '1;
     end else begin
-      even_write_address <= {user, first_word[0] ? next_pair : first_word[4:1]};
-      odd_write_address <= {user, first_word[4:1]};
+      even_write_address <= beat_even_address;
+      odd_write_address <= beat_odd_address;
       write_data <= lane_data;
-      for (int lane = 0; lane < 4; lane++) begin
-        even_write_mask[8*lane +: 8] <= {8{even_lane[lane]}};
-        odd_write_mask[8*lane +: 8] <= {8{odd_lane[lane]}};
-      end
+      even_write_mask <= beat_even_mask;
+      odd_write_mask <= beat_odd_mask;
     end
   end
 
diff -ruN -x __pycache__ a/rtl/rgn_path_context.sv b/rtl/rgn_path_context.sv
--- a/rtl/rgn_path_context.sv
+++ b/rtl/rgn_path_context.sv
@@ -1,6 +1,7 @@
 module rgn_path_context (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        decide_visit,
   input  logic        decide_correction,
   input  logic        decide_estimate,
@@ -120,13 +121,21 @@
     estimate_head <= {saturated_i, saturated_q};
   end
 
-  always_ff @(posedge clk) begin
-    if (take_estimate) begin
-      estimate_hold <= estimate_head;
-      delay_hold <= estimate[39:32];
-      enable_hold <= estimate[41];
-      parity_hold <= estimate[40];
-    end
+  // beat fields held from the free slot that takes it
+  logic estimate_clk;
+
+  rgn_clock_gate u_estimate_gate (
+    .clk         (clk),
+    .enable      (take_estimate),
+    .test_enable (scan_en),
+    .gated_clk   (estimate_clk)
+  );
+
+  always_ff @(posedge estimate_clk) begin
+    estimate_hold <= estimate_head;
+    delay_hold <= estimate[39:32];
+    enable_hold <= estimate[41];
+    parity_hold <= estimate[40];
   end
 
   // reads, kept off any address that port b writes in the same cycle
@@ -215,25 +224,62 @@
     estimate_forward1_valid <= estimate3_hit0 || estimate4_hit0 || previous_write_hit0;
     if (estimate3_hit0) begin
       previous_forward1 <= estimate3_previous[31:6];
-      current_forward1 <= estimate3_current;
     end else if (estimate4_hit0) begin
       previous_forward1 <= estimate4_previous[31:6];
-      current_forward1 <= estimate4_current;
     end else begin
       previous_forward1 <= previous_write_data[31:6];
-      current_forward1 <= current_write_data;
     end
     if (estimate3_hit1) begin
       estimate_forward2_valid <= 1'b1;
       previous_forward2 <= estimate3_previous[31:6];
-      current_forward2 <= estimate3_current;
     end else begin
       estimate_forward2_valid <= estimate_forward1_valid;
       previous_forward2 <= previous_forward1;
-      current_forward2 <= current_forward1;
     end
   end
 
+  // The current estimates change only around an estimate write, while the two
+  // forwarding stages would load the same word every cycle. Their clock therefore
+  // runs only in a cycle in which one of them takes a new value, and in the
+  // sweep and the two cycles in which an estimate passes them, so that they
+  // become known in four-state simulation. Each source is compared before the
+  // matches select one, which keeps the context compare off the gate's path.
+  logic forward1_change;
+  logic forward2_change;
+  logic current_forward_change;
+  logic current_forward_clk;
+
+  always_comb begin
+    if (estimate3_hit0) begin
+      forward1_change = estimate3_current != current_forward1;
+    end else if (estimate4_hit0) begin
+      forward1_change = estimate4_current != current_forward1;
+    end else begin
+      forward1_change = current_write_data != current_forward1;
+    end
+  end
+
+  assign forward2_change = estimate3_hit1 ? (estimate3_current != current_forward2) : (current_forward1 != current_forward2);
+  assign current_forward_change = forward1_change || forward2_change;
+
+  rgn_clock_gate u_current_forward_gate (
+    .clk         (clk),
+    .enable      (current_forward_change || estimate3_valid || estimate4_valid || sweep_active),
+    .test_enable (scan_en),
+    .gated_clk   (current_forward_clk)
+  );
+
+  always_ff @(posedge current_forward_clk) begin
+    if (estimate3_hit0) begin
+      current_forward1 <= estimate3_current;
+    end else if (estimate4_hit0) begin
+      current_forward1 <= estimate4_current;
+    end else begin
+      current_forward1 <= current_write_data;
+    end
+    current_forward2 <= estimate3_hit1 ? estimate3_current : current_forward1;
+  end
+
   // stage 2 merge. A correction in the cycle before a visit reaches port b
   // only at the visit's stage 3, so the visit's phasor leaves it out while its
   // write-back takes it in, as the operation order asks.
@@ -293,10 +339,8 @@
     estimate3_zero <= switch_on;
     estimate3_context <= stage2_context;
     estimate3_previous <= {switch_on ? estimate_hold : current2[31:8], enable_hold, parity_hold, 6'b0};
-    estimate3_current <= {estimate_hold, delay_hold};
     estimate4_context <= estimate3_context;
     estimate4_previous <= estimate3_previous;
-    estimate4_current <= estimate3_current;
   end
 
   // tracker correction
@@ -307,7 +351,9 @@
 
   rgn_path_tracker u_tracker (
     .clk             (clk),
+    .scan_en         (scan_en),
     .take            (take_symbol),
+    .correct         (stage3_correction),
     .symbol          (symbol),
     .weight          (previous2[31:8]),
     .state           (state3),
@@ -425,6 +471,30 @@
     previous_write_address <= previous_write_address_next;
     previous_write_data <= previous_write_data_next;
     current_write_address <= current_write_address_next;
+  end
+
+  // The current estimate moves down its three stages once an estimate write, and
+  // each stage would otherwise load the same word every cycle. Their clock runs
+  // only in a cycle in which one of them takes a new value, and in the sweep and
+  // the three cycles in which an estimate passes them, so that they become known
+  // in four-state simulation. The sweep opens the gate by itself, so its zero
+  // word is left out of the comparison.
+  logic current_words_change;
+  logic current_words_clk;
+
+  assign current_words_change = {estimate_hold, delay_hold, estimate3_current, estimate4_current}
+                             != {estimate3_current, estimate4_current, current_write_data};
+
+  rgn_clock_gate u_current_words_gate (
+    .clk         (clk),
+    .enable      (current_words_change || stage0_estimate || stage1_estimate || stage2_estimate || sweep_active),
+    .test_enable (scan_en),
+    .gated_clk   (current_words_clk)
+  );
+
+  always_ff @(posedge current_words_clk) begin
+    estimate3_current <= {estimate_hold, delay_hold};
+    estimate4_current <= estimate3_current;
     current_write_data <= current_write_data_next;
   end
 
diff -ruN -x __pycache__ a/rtl/rgn_path_sequencer.sv b/rtl/rgn_path_sequencer.sv
--- a/rtl/rgn_path_sequencer.sv
+++ b/rtl/rgn_path_sequencer.sv
@@ -3,6 +3,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        time_start,
   input  logic [11:0] time_chip,
   input  logic        time_parity,
@@ -98,21 +99,47 @@
     end
   end
 
+  // one clock gate for each step, since each loads once an interval
+  logic start_clk;
+  logic started_clk;
+  logic started_twice_clk;
+
+  rgn_clock_gate u_start_gate (
+    .clk         (clk),
+    .enable      (start),
+    .test_enable (scan_en),
+    .gated_clk   (start_clk)
+  );
+
+  rgn_clock_gate u_started_gate (
+    .clk         (clk),
+    .enable      (started),
+    .test_enable (scan_en),
+    .gated_clk   (started_clk)
+  );
+
+  rgn_clock_gate u_started_twice_gate (
+    .clk         (clk),
+    .enable      (started_twice),
+    .test_enable (scan_en),
+    .gated_clk   (started_twice_clk)
+  );
+
+  always_ff @(posedge start_clk) begin
+    start_chip <= time_chip;
+    start_parity <= time_parity;
+  end
+
   // 1639 = 2048 - 512 + 128 - 32 + 8 - 1, summed over two cycles
-  always_ff @(posedge clk) begin
-    if (start) begin
-      start_chip <= time_chip;
-      start_parity <= time_parity;
-    end
-    if (started) begin
-      interval_chip <= start_chip[6:0];
-      interval_parity <= start_parity;
-      alpha_high <= (24'(start_chip) << 11) - (24'(start_chip) << 9) + (24'(start_chip) << 7);
-      alpha_low <= (24'(start_chip) << 3) - (24'(start_chip) << 5) - 24'(start_chip);
-    end
-    if (started_twice) begin
-      interval_alpha <= 10'((alpha_high + alpha_low) >> 12);
-    end
+  always_ff @(posedge started_clk) begin
+    interval_chip <= start_chip[6:0];
+    interval_parity <= start_parity;
+    alpha_high <= (24'(start_chip) << 11) - (24'(start_chip) << 9) + (24'(start_chip) << 7);
+    alpha_low <= (24'(start_chip) << 3) - (24'(start_chip) << 5) - 24'(start_chip);
+  end
+
+  always_ff @(posedge started_twice_clk) begin
+    interval_alpha <= 10'((alpha_high + alpha_low) >> 12);
   end
 
   // free slot takes
diff -ruN -x __pycache__ a/rtl/rgn_path_tracker.sv b/rtl/rgn_path_tracker.sv
--- a/rtl/rgn_path_tracker.sv
+++ b/rtl/rgn_path_tracker.sv
@@ -1,6 +1,8 @@
 module rgn_path_tracker (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        take,
+  input  logic        correct,
   input  logic [47:0] symbol,
   input  logic [23:0] weight,
   input  logic [31:0] state,
@@ -17,11 +19,17 @@
   logic signed [7:0] decision_q;
   logic signed [15:0] hold_i;
   logic signed [15:0] hold_q;
+  logic symbol_clk;
 
-  always_ff @(posedge clk) begin
-    if (take) begin
-      symbol_hold <= symbol;
-    end
+  rgn_clock_gate u_symbol_gate (
+    .clk         (clk),
+    .enable      (take),
+    .test_enable (scan_en),
+    .gated_clk   (symbol_clk)
+  );
+
+  always_ff @(posedge symbol_clk) begin
+    symbol_hold <= symbol;
   end
 
   assign symbol_i = symbol_hold[47:32];
@@ -46,6 +54,16 @@
     phase_error <= 29'(hold_q * weight_i) - 29'(hold_i * weight_q);
   end
 
+  // Error and state are held at zero outside a correction, so that the shifts and
+  // adders stay still while the weight reads move the error. The phase write takes
+  // their result only from a correction, so synthesis would fold the hold away
+  // unless both words are kept.
+  (* keep *) logic signed [28:0] isolated_error;
+  (* keep *) logic [31:0] isolated_state;
+
+  assign isolated_error = correct ? phase_error : '0;
+  assign isolated_state = correct ? state : '0;
+
   // rounded shifts, folded into the carry of the update adders
   logic signed [29:0] doubled;
   logic [20:0] scaled_phase;
@@ -57,11 +75,11 @@
   logic [19:0] phase_next;
   logic signed [11:0] frequency_next;
 
-  assign doubled = {phase_error, 1'b0};
+  assign doubled = {isolated_error, 1'b0};
   assign scaled_phase = 21'(doubled >>> shift_phase);
   assign scaled_frequency = doubled >>> shift_frequency;
-  assign phase = state[31:12];
-  assign frequency = state[11:0];
+  assign phase = isolated_state[31:12];
+  assign frequency = isolated_state[11:0];
 
   assign phase_next = phase + scaled_phase[20:1] + 20'(scaled_phase[0]);
 
diff -ruN -x __pycache__ a/rtl/rgn_top.sv b/rtl/rgn_top.sv
--- a/rtl/rgn_top.sv
+++ b/rtl/rgn_top.sv
@@ -129,6 +129,7 @@
   rgn_top_registers u_registers (
     .clk            (fabric_clock),
     .rst_n          (fabric_reset_n),
+    .scan_en        (scan_en),
     .ahb_hsel       (ahb_hsel),
     .ahb_haddr      (ahb_haddr),
     .ahb_htrans     (ahb_htrans),
@@ -153,6 +154,7 @@
   rgn_top_crossing u_crossing (
     .clk            (core_clock),
     .rst_n          (core_reset_n),
+    .scan_en        (scan_en),
     .fabric_rst_n   (fabric_rst_n),
     .config_request (config_request),
     .config_hold    (config_hold),
@@ -195,6 +197,7 @@
   rgn_top_timebase u_timebase (
     .clk                (core_clock),
     .rst_n              (core_reset_n),
+    .scan_en            (scan_en),
     .sample_valid       (sample_valid),
     .sample_slot_start  (sample_slot_start),
     .sample_slot_parity (sample_slot_parity),
@@ -423,6 +426,7 @@
   rgn_top_bist u_bist (
     .clk           (core_clock),
     .rst_n         (core_reset_n),
+    .scan_en       (scan_en),
     .begin_run     (bist_begin),
     .path_done     (path_done),
     .path_fail     (path_fail),
@@ -439,6 +443,7 @@
   rgn_top_march u_march (
     .clk       (core_clock),
     .rst_n     (core_reset_n),
+    .scan_en   (scan_en),
     .start     (bank_start),
     .bist_en   (bank_bist_en),
     .bist_men  (bank_bist_men),
diff -ruN -x __pycache__ a/rtl/rgn_top_antenna.sv b/rtl/rgn_top_antenna.sv
--- a/rtl/rgn_top_antenna.sv
+++ b/rtl/rgn_top_antenna.sv
@@ -39,6 +39,7 @@
   logic [1:0]  bank_select [3];
   logic [2:0]  stage_live;
   logic [2:0]  stage_valid;
+  logic        sample_clk;
   logic        delayed_clk;
 
   // port registers
@@ -63,7 +64,15 @@
   assign accept = sample_valid && !bist_active;
   assign read_index = next_index - delay;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // count, fill and bank access, clocked around each sample
+  rgn_clock_gate u_sample_gate (
+    .clk         (clk),
+    .enable      (sample_valid || read_valid || fill_restart || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (sample_clk)
+  );
+
+  always_ff @(posedge sample_clk or negedge rst_n) begin
     if (!rst_n) begin
       next_index <= '0;
       fill_count <= '0;
@@ -102,7 +111,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sample_clk) begin
     if (accept) begin
       bank_addr <= next_index[9:2];
       bank_write_data <= sample_data;
diff -ruN -x __pycache__ a/rtl/rgn_top_bist.sv b/rtl/rgn_top_bist.sv
--- a/rtl/rgn_top_bist.sv
+++ b/rtl/rgn_top_bist.sv
@@ -1,6 +1,7 @@
 module rgn_top_bist (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        begin_run,
 
   input  logic [3:0]  path_done,
@@ -22,11 +23,30 @@
   logic [4:0] path_fail_q [4];
   logic [3:0] path_low;
   logic [3:0] path_finished;
+  logic       run_clk;
 
   assign active = running || begin_run;
 
+  // The partitions' results change only at the start and end of a run, so these
+  // registers and the start pulses are clocked only in a cycle in which one of
+  // them takes a new value.
+  logic results_change;
+  logic results_clk;
+
+  assign results_change = {path_done, path_fail[3], path_fail[2], path_fail[1], path_fail[0],
+                           begin_run && !running, begin_run && !running}
+                       != {path_done_q, path_fail_q[3], path_fail_q[2], path_fail_q[1], path_fail_q[0],
+                           path_start, bank_start};
+
+  rgn_clock_gate u_results_gate (
+    .clk         (clk),
+    .enable      (results_change || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (results_clk)
+  );
+
   // partition results
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge results_clk or negedge rst_n) begin
     if (!rst_n) begin
       path_done_q <= '0;
       for (int p = 0; p < 4; p++) begin
@@ -47,16 +67,30 @@
 
   assign finish = running && bank_finished && (&path_finished);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge results_clk or negedge rst_n) begin
     if (!rst_n) begin
-      running <= 1'b0;
       path_start <= 1'b0;
       bank_start <= 1'b0;
-      path_low <= '0;
-      done <= 1'b0;
     end else begin
       path_start <= begin_run && !running;
       bank_start <= begin_run && !running;
+    end
+  end
+
+  // run state and result
+  rgn_clock_gate u_run_gate (
+    .clk         (clk),
+    .enable      (active || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (run_clk)
+  );
+
+  always_ff @(posedge run_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      running <= 1'b0;
+      path_low <= '0;
+      done <= 1'b0;
+    end else begin
       if (begin_run && !running) begin
         running <= 1'b1;
         done <= 1'b0;
@@ -71,7 +105,7 @@
   end
 
   // held for the fabric, which takes it once done is seen there
-  always_ff @(posedge clk) begin
+  always_ff @(posedge run_clk) begin
     if (finish) begin
       fail_hold <= {bank_fail, path_fail_q[3], path_fail_q[2], path_fail_q[1], path_fail_q[0]};
     end
diff -ruN -x __pycache__ a/rtl/rgn_top_combiner.sv b/rtl/rgn_top_combiner.sv
--- a/rtl/rgn_top_combiner.sv
+++ b/rtl/rgn_top_combiner.sv
@@ -48,6 +48,7 @@
   logic               hit_odd;
   logic               stored_passed;
   logic               stored_pop;
+  logic               count_clk;
 
   // partition sum registers, held while their lanes are added
   rgn_clock_gate u_capture_gate (
@@ -129,7 +130,15 @@
 
   assign interval_done = word_valid && word_count == 2'(CHIPS_PER_VISIT - 1);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // word count and lookup index
+  rgn_clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (word_valid || lookup || clear || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (count_clk)
+  );
+
+  always_ff @(posedge count_clk or negedge rst_n) begin
     if (!rst_n) begin
       word_count <= '0;
     end else if (clear || interval_done) begin
@@ -167,16 +176,20 @@
   assign hit_even = stored_valid && sample_index == stored_sample;
   assign hit_odd = stored_valid && previous_index == stored_sample;
 
+  always_ff @(posedge count_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      previous_index <= '1;
+    end else if (lookup) begin
+      previous_index <= sample_index;
+    end
+  end
+
   // A passed word leaves the store one cycle after the lookup, which is
   // harmless because lookups are 20 cycles apart.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      previous_index <= '1;
       stored_pop <= 1'b0;
     end else begin
-      if (lookup) begin
-        previous_index <= sample_index;
-      end
       stored_pop <= stored_passed;
     end
   end
diff -ruN -x __pycache__ a/rtl/rgn_top_crossing.sv b/rtl/rgn_top_crossing.sv
--- a/rtl/rgn_top_crossing.sv
+++ b/rtl/rgn_top_crossing.sv
@@ -3,6 +3,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        fabric_rst_n,
   input  logic        config_request,
@@ -23,6 +24,7 @@
   logic config_request_sync;
   logic bist_request_sync;
   logic config_take;
+  logic config_clk;
 
   rgn_sync #(
     .WIDTH (3)
@@ -39,21 +41,31 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       config_ack <= 1'b0;
+    end else if (!fabric_running || !config_request_sync) begin
+      config_ack <= 1'b0;
+    end else if (config_take) begin
+      config_ack <= 1'b1;
+    end
+  end
+
+  // settings, loaded once a transfer
+  rgn_clock_gate u_config_gate (
+    .clk         (clk),
+    .enable      (config_take || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (config_clk)
+  );
+
+  always_ff @(posedge config_clk or negedge rst_n) begin
+    if (!rst_n) begin
       cfg_enable <= 1'b0;
       cfg_delay <= '0;
       cfg_kp <= 5'(KP_RESET);
       cfg_ki <= 5'(KI_RESET);
       cfg_loaded <= 1'b0;
-    end else begin
-      if (!fabric_running || !config_request_sync) begin
-        config_ack <= 1'b0;
-      end else if (config_take) begin
-        config_ack <= 1'b1;
-      end
-      if (config_take) begin
-        {cfg_enable, cfg_delay, cfg_kp, cfg_ki} <= config_hold;
-        cfg_loaded <= 1'b1;
-      end
+    end else if (config_take) begin
+      {cfg_enable, cfg_delay, cfg_kp, cfg_ki} <= config_hold;
+      cfg_loaded <= 1'b1;
     end
   end
 
diff -ruN -x __pycache__ a/rtl/rgn_top_fifo.sv b/rtl/rgn_top_fifo.sv
--- a/rtl/rgn_top_fifo.sv
+++ b/rtl/rgn_top_fifo.sv
@@ -19,11 +19,23 @@
   logic [POINTER-1:0] write_pointer;
   logic [POINTER-1:0] read_pointer;
   logic [POINTER:0]   count;
+  logic               move;
+  logic               pointer_clk;
 
   assign head_valid = count != '0;
   assign head_data = entry[read_pointer];
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // pointers and count
+  assign move = clear || push || (pop && head_valid);
+
+  rgn_clock_gate u_pointer_gate (
+    .clk         (clk),
+    .enable      (move || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (pointer_clk)
+  );
+
+  always_ff @(posedge pointer_clk or negedge rst_n) begin
     if (!rst_n) begin
       write_pointer <= '0;
       read_pointer <= '0;
diff -ruN -x __pycache__ a/rtl/rgn_top_march.sv b/rtl/rgn_top_march.sv
--- a/rtl/rgn_top_march.sv
+++ b/rtl/rgn_top_march.sv
@@ -1,6 +1,7 @@
 module rgn_top_march (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        start,
 
   output logic        bist_en,
@@ -40,6 +41,8 @@
   logic       write_only;
   logic [2:0] check;
   logic [2:0] expect_value;
+  logic       busy;
+  logic       march_clk;
 
   // March C-: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
   assign descending = element == 3'd3 || element == 3'd4;
@@ -51,7 +54,17 @@
   assign element_end = (descending ? address == 8'd0 : address == 8'd255)
                     && (write_only || read_only || second);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // sequence and result registers
+  assign busy = start || state != IDLE || check[2];
+
+  rgn_clock_gate u_march_gate (
+    .clk         (clk),
+    .enable      (busy || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (march_clk)
+  );
+
+  always_ff @(posedge march_clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= IDLE;
       wait_count <= '0;
@@ -118,8 +131,24 @@
     end
   end
 
+  // The bank pins and the compare stages hold outside a run, so their clock runs
+  // only in a cycle in which one of them takes a new value.
+  logic pins_change;
+  logic pins_clk;
+
+  assign pins_change = {issue, issue && issue_write, issue && !issue_write, address, {32{issue_value}},
+                        check[1:0], issue && !issue_write, expect_value[1:0], issue_value}
+                    != {bist_men, bist_wen, bist_ren, bist_addr, bist_data, check, expect_value};
+
+  rgn_clock_gate u_pins_gate (
+    .clk         (clk),
+    .enable      (pins_change || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (pins_clk)
+  );
+
   // bank pins
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge pins_clk or negedge rst_n) begin
     if (!rst_n) begin
       bist_men <= 1'b0;
       bist_wen <= 1'b0;
@@ -136,14 +165,20 @@
   end
 
   // compare at the bank read registers two cycles after the read
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge pins_clk or negedge rst_n) begin
     if (!rst_n) begin
       check <= '0;
       expect_value <= '0;
-      fail <= '0;
     end else begin
       check <= {check[1:0], issue && !issue_write};
       expect_value <= {expect_value[1:0], issue_value};
+    end
+  end
+
+  always_ff @(posedge march_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fail <= '0;
+    end else begin
       if (start) begin
         fail <= '0;
       end else begin
diff -ruN -x __pycache__ a/rtl/rgn_top_registers.sv b/rtl/rgn_top_registers.sv
--- a/rtl/rgn_top_registers.sv
+++ b/rtl/rgn_top_registers.sv
@@ -3,6 +3,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // word access whatever the size, decoded from address bits 4:2
   // verilator lint_off UNUSEDSIGNAL
@@ -71,6 +72,11 @@
   logic [1:0]  settle;
   logic        bist_taken;
   logic [15:0] revision_bits;
+  logic        hold_load;
+  logic        done_rise;
+  logic        status_load;
+  logic        setting_clk;
+  logic        status_clk;
 
   assign ahb_hreadyout = 1'b1;
   assign ahb_hresp = 1'b0;
@@ -97,8 +103,18 @@
                           || delay_taken;
   assign bist_written = write_cycle && access_index == BIST_START && ahb_hwdata[0];
 
+  // settings and their held copy
+  assign hold_load = core_running && !config_request && config_pending && !config_ack_sync;
+
+  rgn_clock_gate u_setting_gate (
+    .clk         (clk),
+    .enable      (write_cycle || hold_load || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (setting_clk)
+  );
+
   // configuration registers
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge setting_clk or negedge rst_n) begin
     if (!rst_n) begin
       enable <= 1'b0;
       delay <= '0;
@@ -190,28 +206,45 @@
   end
 
   // held data, never reset, loaded only while no transfer is in flight
-  always_ff @(posedge clk) begin
-    if (core_running && !config_request && config_pending && !config_ack_sync) begin
+  always_ff @(posedge setting_clk) begin
+    if (hold_load) begin
       config_hold <= {enable, delay, kp, ki};
     end
   end
 
   // BIST start and result
   assign bist_taken = bist_written && core_ready && !bist_busy;
+  // a done level that was already high when the fabric left reset is old
+  assign done_rise = settle == 2'd3 && bist_done_sync && !done_last;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      settle <= '0;
       done_last <= 1'b0;
     end else begin
-      if (settle != 2'd3) begin
-        settle <= settle + 2'd1;
-      end
       done_last <= bist_done_sync;
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // BIST request, status and result
+  assign status_load = !core_running || bist_taken || (bist_request && bist_ack_sync) || done_rise
+                       || settle != 2'd3;
+
+  rgn_clock_gate u_status_gate (
+    .clk         (clk),
+    .enable      (status_load || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (status_clk)
+  );
+
+  always_ff @(posedge status_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      settle <= '0;
+    end else if (settle != 2'd3) begin
+      settle <= settle + 2'd1;
+    end
+  end
+
+  always_ff @(posedge status_clk or negedge rst_n) begin
     if (!rst_n) begin
       bist_request <= 1'b0;
       bist_busy <= 1'b0;
@@ -230,8 +263,7 @@
         if (bist_request && bist_ack_sync) begin
           bist_request <= 1'b0;
         end
-        // a done level that was already high when the fabric left reset is old
-        if (settle == 2'd3 && bist_done_sync && !done_last) begin
+        if (done_rise) begin
           bist_busy <= 1'b0;
           bist_finished <= 1'b1;
           bist_result <= bist_fail;
diff -ruN -x __pycache__ a/rtl/rgn_top_shaping.sv b/rtl/rgn_top_shaping.sv
--- a/rtl/rgn_top_shaping.sv
+++ b/rtl/rgn_top_shaping.sv
@@ -22,6 +22,7 @@
   logic               sum_last;
   logic               resolve_low;
   logic               resolve_high;
+  logic               result_load;
 
   logic               near_clk;
   logic               ring_clk;
@@ -107,9 +108,11 @@
     .gated_clk   (sum_clk)
   );
 
+  assign result_load = resolve_high || !rst_n;
+
   rgn_clock_gate u_result_gate (
     .clk         (clk),
-    .enable      (resolve_high || !rst_n),
+    .enable      (result_load),
     .test_enable (scan_en),
     .gated_clk   (result_clk)
   );
@@ -131,6 +134,7 @@
       .spill_weight (spill_weight),
       .sum_first    (sum_first),
       .resolve_low  (resolve_low),
+      .result_load  (result_load),
       .result       (result[c])
     );
   end
diff -ruN -x __pycache__ a/rtl/rgn_top_shaping_channel.sv b/rtl/rgn_top_shaping_channel.sv
--- a/rtl/rgn_top_shaping_channel.sv
+++ b/rtl/rgn_top_shaping_channel.sv
@@ -14,6 +14,7 @@
   input  logic signed [10:0] spill_weight,
   input  logic               sum_first,
   input  logic               resolve_low,
+  input  logic               result_load,
   output logic signed [15:0] result
 );
 
@@ -40,6 +41,8 @@
   logic [WIDTH-1:0]   level2 [2];
   logic [WIDTH-1:0]   sum_bits;
   logic [WIDTH-1:0]   carry_bits;
+  logic [15:0]        resolve_sum;
+  logic [15:0]        resolve_carry;
   logic               low_carry;
 
   // one signed digit of the pair: enable, negative, shift
@@ -157,11 +160,16 @@
     end
   end
 
+  // The final add sees zero outside the cycles in which the result loads,
+  // because the carry-save rows change at every step.
+  assign resolve_sum = result_load ? sum_bits[28:13] : '0;
+  assign resolve_carry = result_load ? carry_bits[28:13] : '0;
+
   always_ff @(posedge result_clk or negedge rst_n) begin
     if (!rst_n) begin
       result <= '0;
     end else begin
-      result <= sum_bits[28:13] + carry_bits[28:13] + 16'(low_carry);
+      result <= resolve_sum + resolve_carry + 16'(low_carry);
     end
   end
 
diff -ruN -x __pycache__ a/rtl/rgn_top_timebase.sv b/rtl/rgn_top_timebase.sv
--- a/rtl/rgn_top_timebase.sv
+++ b/rtl/rgn_top_timebase.sv
@@ -3,6 +3,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        sample_valid,
   input  logic        sample_slot_start,
@@ -41,6 +42,7 @@
   logic        lock_advance_parity;
   logic [11:0] next_advance_chip;
   logic        next_advance_wrap;
+  logic        sample_clk;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -80,12 +82,26 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       locked <= 1'b0;
+    end else begin
+      locked <= locked_next;
+    end
+  end
+
+  // delay and interval count, clocked with each sample
+  rgn_clock_gate u_sample_gate (
+    .clk         (clk),
+    .enable      (sample_valid || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (sample_clk)
+  );
+
+  always_ff @(posedge sample_clk or negedge rst_n) begin
+    if (!rst_n) begin
       delay <= '0;
       countdown <= '0;
       next_chip <= '0;
       next_parity <= 1'b0;
     end else begin
-      locked <= locked_next;
       if (lock) begin
         delay <= cfg_delay;
       end
@@ -109,14 +125,18 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       time_start <= 1'b0;
-      time_chip <= '0;
-      time_parity <= 1'b0;
     end else begin
       time_start <= interval_start;
-      if (start) begin
-        time_chip <= start_chip;
-        time_parity <= start_parity;
-      end
+    end
+  end
+
+  always_ff @(posedge sample_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      time_chip <= '0;
+      time_parity <= 1'b0;
+    end else if (start) begin
+      time_chip <= start_chip;
+      time_parity <= start_parity;
     end
   end
 
