diff -ruN -x __pycache__ a/model/partition.py b/model/partition.py
--- a/model/partition.py
+++ b/model/partition.py
@@ -29,6 +29,7 @@
         self.parity = [0] * CONTEXTS
         self.weight_now = [(-1, 0, 0, True)] * CONTEXTS
         self.weight_before = [(-1, 0, 0, True)] * CONTEXTS
+        self.switched_on = [-1] * CONTEXTS
         self.correction = [None] * CONTEXTS
         self.phase_known = [True] * CONTEXTS
         self.chips = [[0] * CHIP_BUFFER for _ in range(16)]
@@ -156,6 +157,8 @@
         latest = self.weight_now[context]
         if latest[0] > cycle - 5:
             latest = self.weight_before[context]
+        if self.switched_on[context] > latest[0]:
+            latest = (cycle, 0, 0, True)
         _, weight_i, weight_q, weight_known = latest
         error = tracker_error(symbol_i, symbol_q, decision_i, decision_q, weight_i, weight_q)
         phase = self.phase[context]
@@ -181,6 +184,7 @@
             self.phase[context] = 0
             self.frequency[context] = 0
             self.phase_known[context] = True
+            self.switched_on[context] = cycle
         else:
             self.previous_i[context] = self.current_i[context]
             self.previous_q[context] = self.current_q[context]
diff -ruN -x __pycache__ a/model/tests/test_partition.py b/model/tests/test_partition.py
--- a/model/tests/test_partition.py
+++ b/model/tests/test_partition.py
@@ -102,6 +102,32 @@
     assert (path.delay[context], path.parity[context], path.enable[context]) == (7, 0, 1)
 
 
+def test_switch_on_corrects_with_weight_zero_until_first_visit():
+    context = 92
+    path = enabled_partition(context)
+    trace = []
+    cycle = run_interval(path, 0, trace)
+    former = events(trace, "visit", context)[-1]
+    assert (former[5], former[6]) != (0, 0)
+    path.update(estimate_beat(context, 0, 1, 0, 0, 0), cycle, None)
+    cycle = run_interval(path, cycle, trace)
+
+    path.accept("est", estimate_beat(context, 1, 1, 0, 4000, 2000), cycle - 2)
+    path.accept("sym", symbol_beat(context, 9000, 3000, 90, 90), cycle + 7)
+    path.accept("sym", symbol_beat(context, 9000, 3000, 90, 90), cycle + 117)
+    after_switch_on = run_interval(path, cycle, trace)
+    path.accept("sym", symbol_beat(context, 9000, 3000, 90, 90), after_switch_on + 2)
+    run_interval(path, after_switch_on, trace)
+
+    first_visit = events(trace, "visit", context)[-2]
+    corrections = events(trace, "correct", context)
+    assert first_visit[3] == cycle + 115
+    assert [correction[3] for correction in corrections] == [cycle + 9, cycle + 119, after_switch_on + 4]
+    assert [correction[4] for correction in corrections[:2]] == [0, 0]
+    assert tracker_error(9000, 3000, 90, 90, former[5], former[6]) != 0
+    assert corrections[2][4] == tracker_error(9000, 3000, 90, 90, first_visit[5], first_visit[6]) != 0
+
+
 def test_lagging_parity_uses_current_estimate():
     context = 20
     path = enabled_partition(context, estimate=(1600, 0), parity=0)
diff -ruN -x __pycache__ a/rtl/rgn_path_bist.sv b/rtl/rgn_path_bist.sv
--- a/rtl/rgn_path_bist.sv
+++ b/rtl/rgn_path_bist.sv
@@ -214,15 +214,24 @@
     .gated_clk   (pins_clk)
   );
 
-  always_ff @(posedge pins_clk or negedge rst_n) begin
+  // bist_en is cleared at the first edge in reset rather than by the reset itself, because a
+  // March access may have been taken at the edge before the reset. The reset's level holds the
+  // enables off meanwhile, so the macros see a quiet cycle on each side of the change.
+  always_ff @(posedge pins_clk) begin
     if (!rst_n) begin
       bist_en <= 1'b0;
+    end else begin
+      bist_en <= bist_en_next;
+    end
+  end
+
+  always_ff @(posedge pins_clk or negedge rst_n) begin
+    if (!rst_n) begin
       port_a_enable <= 1'b0;
       port_a_write <= 1'b0;
       port_a_read <= 1'b0;
       port_b_enable <= 1'b0;
     end else begin
-      bist_en <= bist_en_next;
       port_a_enable <= port_a_enable_next;
       port_a_write <= port_a_write_next;
       port_a_read <= port_a_read_next;
diff -ruN -x __pycache__ a/rtl/rgn_path_context.sv b/rtl/rgn_path_context.sv
--- a/rtl/rgn_path_context.sv
+++ b/rtl/rgn_path_context.sv
@@ -343,6 +343,44 @@
     estimate4_previous <= estimate3_previous;
   end
 
+  // contexts switched on and not yet visited. A correction reads its flag in
+  // the cycle in which it reads its weight, and a visit clears the flag as its
+  // weight goes onto port b, so a set flag means that word 128 + k still holds
+  // the weight of a former user.
+  logic [rgn_pkg::CONTEXTS-1:0] fresh;
+  logic [127:0] fresh_read;
+  logic stage1_fresh;
+  logic stage2_fresh;
+  logic stage3_fresh;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fresh <= '0;
+    end else begin
+      for (int k = 0; k < rgn_pkg::CONTEXTS; k++) begin
+        if (estimate3_valid && estimate3_zero && estimate3_context == 7'(k)) begin
+          fresh[k] <= 1'b1;
+        end else if (stage4_visit && stage4_context == 7'(k)) begin
+          fresh[k] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  assign fresh_read = 128'(fresh);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage1_fresh <= 1'b0;
+      stage2_fresh <= 1'b0;
+      stage3_fresh <= 1'b0;
+    end else begin
+      stage1_fresh <= stage0_correction && fresh_read[stage0_context];
+      stage2_fresh <= stage1_fresh;
+      stage3_fresh <= stage2_fresh;
+    end
+  end
+
   // tracker correction
   logic [31:0] state3;
   logic [31:0] corrected3;
@@ -420,7 +458,9 @@
       phase_write_enable_next = 1'b1;
       phase_write_data_next = {state3[31:12] + {{8{state3[11]}}, state3[11:0]}, state3[11:0]};
     end else if (stage3_correction) begin
-      phase_write_enable_next = 1'b1;
+      // with weight zero the correction would write back the state it read,
+      // so a fresh context is left as it stands
+      phase_write_enable_next = !stage3_fresh;
       phase_write_data_next = corrected3;
     end else if (estimate3_valid && estimate3_zero) begin
       phase_write_enable_next = 1'b1;
diff -ruN -x __pycache__ a/rtl/rgn_sram_1p.sv b/rtl/rgn_sram_1p.sv
--- a/rtl/rgn_sram_1p.sv
+++ b/rtl/rgn_sram_1p.sv
@@ -61,13 +61,27 @@
   endproperty
   assert property (one_access);
 
+  // no access at the edges before and after a change of bist_en, in reset as well. bist_en is
+  // unknown until the first edge in reset, so the check waits until it is known at two edges.
+  // A run that starts from random register values has a meaningful history only from its
+  // third edge, so the check starts there; this register serves the check alone.
+  logic macro_enable;
+  logic macro_enable_last;
   logic bist_en_last;
+  logic [1:0] history_edges = 2'b00;
+
+  assign macro_enable = enable || macro_men;
+
   always_ff @(posedge clk) begin
     bist_en_last <= macro_bist_en;
+    macro_enable_last <= macro_enable;
+    history_edges <= {history_edges[0], 1'b1};
   end
 
   property quiet_around_bist_change;
-    @(posedge clk) disable iff (!rst_n) (macro_bist_en != bist_en_last) |-> !(enable || macro_men);
+    @(posedge clk) (history_edges[1] && !$isunknown({macro_bist_en, bist_en_last})
+                    && macro_bist_en != bist_en_last)
+                   |-> !macro_enable && !macro_enable_last;
   endproperty
   assert property (quiet_around_bist_change);
 
diff -ruN -x __pycache__ a/rtl/rgn_sram_2p.sv b/rtl/rgn_sram_2p.sv
--- a/rtl/rgn_sram_2p.sv
+++ b/rtl/rgn_sram_2p.sv
@@ -96,14 +96,27 @@
   endproperty
   assert property (no_same_address);
 
-  // no functional access in the cycle before and after bist_en changes
+  // no access at the edges before and after a change of bist_en, in reset as well. bist_en is
+  // unknown until the first edge in reset, so the check waits until it is known at two edges.
+  // A run that starts from random register values has a meaningful history only from its
+  // third edge, so the check starts there; this register serves the check alone.
+  logic macro_enable;
+  logic macro_enable_last;
   logic bist_en_last;
+  logic [1:0] history_edges = 2'b00;
+
+  assign macro_enable = macro_read || macro_write || macro_a_men || macro_b_men;
+
   always_ff @(posedge clk) begin
     bist_en_last <= macro_bist_en;
+    macro_enable_last <= macro_enable;
+    history_edges <= {history_edges[0], 1'b1};
   end
 
   property quiet_around_bist_change;
-    @(posedge clk) disable iff (!rst_n) (macro_bist_en != bist_en_last) |-> !(read_enable || write_enable || macro_a_men || macro_b_men);
+    @(posedge clk) (history_edges[1] && !$isunknown({macro_bist_en, bist_en_last})
+                    && macro_bist_en != bist_en_last)
+                   |-> !macro_enable && !macro_enable_last;
   endproperty
   assert property (quiet_around_bist_change);
 
diff -ruN -x __pycache__ a/rtl/rgn_top.sv b/rtl/rgn_top.sv
--- a/rtl/rgn_top.sv
+++ b/rtl/rgn_top.sv
@@ -51,6 +51,8 @@
   logic         config_ack;
   logic         bist_request;
   logic         bist_ack;
+  logic         bist_done_ack;
+  logic         bist_done_clear;
   logic         config_enable;
   logic [9:0]   config_delay;
   logic [4:0]   config_kp;
@@ -147,6 +149,7 @@
     .bist_request   (bist_request),
     .bist_ack       (bist_ack),
     .bist_done      (bist_done),
+    .bist_done_ack  (bist_done_ack),
     .bist_fail      (bist_fail),
     .locked         (locked)
   );
@@ -161,6 +164,8 @@
     .config_ack     (config_ack),
     .bist_request   (bist_request),
     .bist_ack       (bist_ack),
+    .bist_done_ack  (bist_done_ack),
+    .bist_done_clear (bist_done_clear),
     .cfg_enable     (config_enable),
     .cfg_delay      (config_delay),
     .cfg_kp         (config_kp),
@@ -428,6 +433,7 @@
     .rst_n         (core_reset_n),
     .scan_en       (scan_en),
     .begin_run     (bist_begin),
+    .done_clear    (bist_done_clear),
     .path_done     (path_done),
     .path_fail     (path_fail),
     .path_start    (path_start),
diff -ruN -x __pycache__ a/rtl/rgn_top_bist.sv b/rtl/rgn_top_bist.sv
--- a/rtl/rgn_top_bist.sv
+++ b/rtl/rgn_top_bist.sv
@@ -3,6 +3,7 @@
   input  logic        rst_n,
   input  logic        scan_en,
   input  logic        begin_run,
+  input  logic        done_clear,
 
   input  logic [3:0]  path_done,
   input  logic [4:0]  path_fail [4],
@@ -80,7 +81,7 @@
   // run state and result
   rgn_clock_gate u_run_gate (
     .clk         (clk),
-    .enable      (active || !rst_n),
+    .enable      (active || done_clear || !rst_n),
     .test_enable (scan_en),
     .gated_clk   (run_clk)
   );
@@ -100,6 +101,8 @@
         done <= 1'b1;
       end else if (running) begin
         path_low <= path_low | ~path_done_q;
+      end else if (done_clear) begin
+        done <= 1'b0;
       end
     end
   end
diff -ruN -x __pycache__ a/rtl/rgn_top_crossing.sv b/rtl/rgn_top_crossing.sv
--- a/rtl/rgn_top_crossing.sv
+++ b/rtl/rgn_top_crossing.sv
@@ -11,6 +11,8 @@
   output logic        config_ack,
   input  logic        bist_request,
   output logic        bist_ack,
+  input  logic        bist_done_ack,
+  output logic        bist_done_clear,
 
   output logic        cfg_enable,
   output logic [9:0]  cfg_delay,
@@ -27,12 +29,12 @@
   logic config_clk;
 
   rgn_sync #(
-    .WIDTH (3)
+    .WIDTH (4)
   ) u_fabric_sync (
     .clk   (clk),
     .rst_n (rst_n),
-    .d     ({fabric_rst_n, config_request, bist_request}),
-    .q     ({fabric_running, config_request_sync, bist_request_sync})
+    .d     ({fabric_rst_n, config_request, bist_request, bist_done_ack}),
+    .q     ({fabric_running, config_request_sync, bist_request_sync, bist_done_clear})
   );
 
   // configuration, taken as one set
diff -ruN -x __pycache__ a/rtl/rgn_top_march.sv b/rtl/rgn_top_march.sv
--- a/rtl/rgn_top_march.sv
+++ b/rtl/rgn_top_march.sv
@@ -71,7 +71,6 @@
       element <= '0;
       address <= '0;
       second <= 1'b0;
-      bist_en <= 1'b0;
       finished <= 1'b0;
     end else begin
       case (state)
@@ -84,9 +83,6 @@
         end
         ENTER: begin
           wait_count <= wait_count + 5'd1;
-          if (wait_count == QUIET) begin
-            bist_en <= 1'b1;
-          end
           if (wait_count == 2 * QUIET) begin
             state <= RUN;
             element <= '0;
@@ -114,7 +110,6 @@
         LEAVE: begin
           wait_count <= wait_count + 5'd1;
           if (wait_count == QUIET) begin
-            bist_en <= 1'b0;
             state <= GUARD;
             wait_count <= '0;
           end
@@ -131,6 +126,19 @@
     end
   end
 
+  // bist_en is cleared at the first edge in reset rather than by the reset itself, because the
+  // banks may have taken an access at the edge before the reset. Their enables are cleared at
+  // once, so the banks see a quiet cycle on each side of the change.
+  always_ff @(posedge march_clk) begin
+    if (!rst_n) begin
+      bist_en <= 1'b0;
+    end else if (state == ENTER && wait_count == QUIET) begin
+      bist_en <= 1'b1;
+    end else if (state == LEAVE && wait_count == QUIET) begin
+      bist_en <= 1'b0;
+    end
+  end
+
   // The bank pins and the compare stages hold outside a run, so their clock runs
   // only in a cycle in which one of them takes a new value.
   logic pins_change;
diff -ruN -x __pycache__ a/rtl/rgn_top_registers.sv b/rtl/rgn_top_registers.sv
--- a/rtl/rgn_top_registers.sv
+++ b/rtl/rgn_top_registers.sv
@@ -26,6 +26,7 @@
   output logic        bist_request,
   input  logic        bist_ack,
   input  logic        bist_done,
+  output logic        bist_done_ack,
   input  logic [23:0] bist_fail,
   input  logic        locked
 );
@@ -64,16 +65,15 @@
   logic        bist_done_sync;
   logic        locked_sync;
   logic        config_pending;
+  logic        defaults_due;
   logic        core_ready;
   logic        bist_busy;
   logic        bist_finished;
   logic [23:0] bist_result;
-  logic        done_last;
-  logic [1:0]  settle;
   logic        bist_taken;
   logic [15:0] revision_bits;
   logic        hold_load;
-  logic        done_rise;
+  logic        done_take;
   logic        status_load;
   logic        setting_clk;
   logic        status_clk;
@@ -104,7 +104,8 @@
   assign bist_written = write_cycle && access_index == BIST_START && ahb_hwdata[0];
 
   // settings and their held copy
-  assign hold_load = core_running && !config_request && config_pending && !config_ack_sync;
+  assign hold_load = core_running && !config_request && (config_pending || defaults_due)
+                     && !config_ack_sync;
 
   rgn_clock_gate u_setting_gate (
     .clk         (clk),
@@ -176,23 +177,29 @@
   );
 
   // configuration transfer
+  // Until the reset values have gone to the core, config_pending only records writes,
+  // so that a write made before that transfer is sent after it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      config_pending <= 1'b1;
+      defaults_due <= 1'b1;
+      config_pending <= 1'b0;
       config_request <= 1'b0;
       core_ready <= 1'b0;
     end else if (!core_running) begin
-      config_pending <= 1'b1;
+      config_pending <= config_pending || config_written || !defaults_due;
       config_request <= 1'b0;
       core_ready <= 1'b0;
     end else begin
+      if (hold_load) begin
+        defaults_due <= 1'b0;
+      end
       if (config_request) begin
         config_pending <= config_pending || config_written;
         if (config_ack_sync) begin
           config_request <= 1'b0;
         end
-      end else if (config_pending && !config_ack_sync) begin
-        config_pending <= config_written;
+      end else if (hold_load) begin
+        config_pending <= config_written || (defaults_due && config_pending);
         config_request <= 1'b1;
       end else begin
         config_pending <= config_pending || config_written;
@@ -205,29 +212,28 @@
     end
   end
 
-  // held data, never reset, loaded only while no transfer is in flight
+  // Held data, never reset, loaded only while no transfer is in flight. The first set
+  // after a fabric reset is the reset values, whatever was written since, so that the
+  // core stops and unlocks before it takes the new settings.
   always_ff @(posedge setting_clk) begin
     if (hold_load) begin
-      config_hold <= {enable, delay, kp, ki};
+      if (defaults_due) begin
+        config_hold <= {1'b0, 10'd0, 5'(KP_RESET), 5'(KI_RESET)};
+      end else begin
+        config_hold <= {enable, delay, kp, ki};
+      end
     end
   end
 
   // BIST start and result
   assign bist_taken = bist_written && core_ready && !bist_busy;
-  // a done level that was already high when the fabric left reset is old
-  assign done_rise = settle == 2'd3 && bist_done_sync && !done_last;
-
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      done_last <= 1'b0;
-    end else begin
-      done_last <= bist_done_sync;
-    end
-  end
+  // The core holds done until it sees the acknowledge, so a result is taken once
+  // even when it arrives during a fabric reset, and one taken before it is not offered again.
+  assign done_take = bist_done_sync && !bist_done_ack;
 
   // BIST request, status and result
-  assign status_load = !core_running || bist_taken || (bist_request && bist_ack_sync) || done_rise
-                       || settle != 2'd3;
+  assign status_load = !core_running || bist_taken || (bist_request && bist_ack_sync) || done_take
+                       || (bist_done_ack && !bist_done_sync);
 
   rgn_clock_gate u_status_gate (
     .clk         (clk),
@@ -238,21 +244,15 @@
 
   always_ff @(posedge status_clk or negedge rst_n) begin
     if (!rst_n) begin
-      settle <= '0;
-    end else if (settle != 2'd3) begin
-      settle <= settle + 2'd1;
-    end
-  end
-
-  always_ff @(posedge status_clk or negedge rst_n) begin
-    if (!rst_n) begin
       bist_request <= 1'b0;
       bist_busy <= 1'b0;
       bist_finished <= 1'b0;
       bist_result <= '0;
+      bist_done_ack <= 1'b0;
     end else if (!core_running) begin
       bist_request <= 1'b0;
       bist_busy <= 1'b0;
+      bist_done_ack <= 1'b0;
     end else begin
       if (bist_taken) begin
         bist_request <= 1'b1;
@@ -263,12 +263,16 @@
         if (bist_request && bist_ack_sync) begin
           bist_request <= 1'b0;
         end
-        if (done_rise) begin
+        if (done_take) begin
           bist_busy <= 1'b0;
           bist_finished <= 1'b1;
           bist_result <= bist_fail;
+          bist_done_ack <= 1'b1;
         end
       end
+      if (!bist_done_sync) begin
+        bist_done_ack <= 1'b0;
+      end
     end
   end
 
diff -ruN -x __pycache__ a/rtl/rgn_top_timebase.sv b/rtl/rgn_top_timebase.sv
--- a/rtl/rgn_top_timebase.sv
+++ b/rtl/rgn_top_timebase.sv
@@ -43,6 +43,9 @@
   logic [11:0] next_advance_chip;
   logic        next_advance_wrap;
   logic        sample_clk;
+  logic [6:0]  interval_age;
+  logic        interval_clear;
+  logic        age_clk;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -52,10 +55,15 @@
     end
   end
 
+  // A lock waits until the interval started before the unlock has finished its
+  // visits, because the partitions would restart it on the new time_start and
+  // never send its sums.
+  assign interval_clear = interval_age == 7'(INTERVAL_CYCLES);
+
   // lock and unlock
   assign keep = locked && cfg_enable && !bist_active;
   assign lock = !locked && sample_valid && sample_slot_start && cfg_enable && cfg_loaded
-             && (&run_ready_q) && !bist_active;
+             && (&run_ready_q) && !bist_active && interval_clear;
   assign locked_next = keep || lock;
 
   // air time of the first even sample after the lock, A = P - Dly rounded up
@@ -122,6 +130,24 @@
   // partition timing, interval cycle 0 follows one cycle after these
   assign interval_start = start && (&run_ready_q);
 
+  // cycles since the last interval start
+  rgn_clock_gate u_age_gate (
+    .clk         (clk),
+    .enable      (interval_start || !interval_clear || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (age_clk)
+  );
+
+  always_ff @(posedge age_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      interval_age <= 7'(INTERVAL_CYCLES);
+    end else if (interval_start) begin
+      interval_age <= 7'd1;
+    end else begin
+      interval_age <= interval_age + 7'd1;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       time_start <= 1'b0;
