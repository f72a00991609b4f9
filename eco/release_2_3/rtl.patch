diff -ruN -x __pycache__ a/rtl/rgn_path_context.sv b/rtl/rgn_path_context.sv
--- a/rtl/rgn_path_context.sv
+++ b/rtl/rgn_path_context.sv
@@ -352,13 +352,25 @@
   logic stage1_fresh;
   logic stage2_fresh;
   logic stage3_fresh;
+  logic fresh_set;
+  logic fresh_clk;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // the flags change only at a switch-on and at a visit while one is set
+  assign fresh_set = estimate3_valid && estimate3_zero;
+
+  rgn_clock_gate u_fresh_gate (
+    .clk         (clk),
+    .enable      (fresh_set || (stage4_visit && |fresh) || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (fresh_clk)
+  );
+
+  always_ff @(posedge fresh_clk or negedge rst_n) begin
     if (!rst_n) begin
       fresh <= '0;
     end else begin
       for (int k = 0; k < rgn_pkg::CONTEXTS; k++) begin
-        if (estimate3_valid && estimate3_zero && estimate3_context == 7'(k)) begin
+        if (fresh_set && estimate3_context == 7'(k)) begin
           fresh[k] <= 1'b1;
         end else if (stage4_visit && stage4_context == 7'(k)) begin
           fresh[k] <= 1'b0;
diff -ruN -x __pycache__ a/rtl/rgn_top_combiner.sv b/rtl/rgn_top_combiner.sv
--- a/rtl/rgn_top_combiner.sv
+++ b/rtl/rgn_top_combiner.sv
@@ -48,6 +48,7 @@
   logic               hit_odd;
   logic               stored_passed;
   logic               stored_pop;
+  logic               stored_drop;
   logic               count_clk;
 
   // partition sum registers, held while their lanes are added
@@ -150,10 +151,12 @@
 
   // A word waits at most 117 cycles for the filter, because no partition sends
   // it before its interval's visits end, so four words is enough at one word
-  // every 40 cycles.
+  // every 40 cycles. While the antenna stream stops, words keep coming with no
+  // lookup to take them, so the oldest gives way to each new one.
   rgn_top_fifo #(
     .WIDTH (TAG + LANES * 18),
-    .DEPTH (4)
+    .DEPTH (4),
+    .EVICT (1'b1)
   ) u_words (
     .clk        (clk),
     .rst_n      (rst_n),
@@ -161,7 +164,7 @@
     .clear      (clear),
     .push       (word_valid && interval_valid),
     .push_data  ({interval_tag + TAG'({word_count, 1'b0}) + TAG'(LOOKBACK), word_packed}),
-    .pop        (stored_pop),
+    .pop        (stored_drop),
     .head_valid (stored_valid),
     .head_data  (stored_data)
   );
@@ -169,10 +172,8 @@
   // newest filter input for the sample that arrives now
   // Each word is stored with the sample index that looks it up first, and
   // the index before the current one is kept as a register, so a lookup
-  // compares indices and subtracts only to drop a passed word.
+  // compares indices only.
   assign stored_sample = stored_data[LANES*18 +: TAG];
-  assign distance = sample_index - stored_sample;
-  assign stored_passed = lookup && stored_valid && !distance[TAG-1] && distance != '0;
   assign hit_even = stored_valid && sample_index == stored_sample;
   assign hit_odd = stored_valid && previous_index == stored_sample;
 
@@ -184,8 +185,14 @@
     end
   end
 
-  // A passed word leaves the store one cycle after the lookup, which is
-  // harmless because lookups are 20 cycles apart.
+  // A word leaves once the lookups have passed both its indices. After a stop
+  // of the antenna stream a new lock's first interval can share indices with
+  // the last interval from before the stop, whose words come first, so every
+  // passed word leaves, one a cycle, long before the next lookup. The pop is
+  // registered and acts only while the head is still passed.
+  assign distance = previous_index - stored_sample;
+  assign stored_passed = stored_valid && !distance[TAG-1] && distance != '0;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stored_pop <= 1'b0;
@@ -194,6 +201,8 @@
     end
   end
 
+  assign stored_drop = stored_pop && stored_passed;
+
   always_comb begin
     for (int c = 0; c < 4; c++) begin
       lookup_value[c] = '0;
diff -ruN -x __pycache__ a/rtl/rgn_top_fifo.sv b/rtl/rgn_top_fifo.sv
--- a/rtl/rgn_top_fifo.sv
+++ b/rtl/rgn_top_fifo.sv
@@ -1,6 +1,7 @@
 module rgn_top_fifo #(
   parameter int WIDTH = 16,
-  parameter int DEPTH = 4
+  parameter int DEPTH = 4,
+  parameter bit EVICT = 1'b0
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -19,14 +20,20 @@
   logic [POINTER-1:0] write_pointer;
   logic [POINTER-1:0] read_pointer;
   logic [POINTER:0]   count;
+  logic               full;
+  logic               take;
   logic               move;
   logic               pointer_clk;
 
   assign head_valid = count != '0;
   assign head_data = entry[read_pointer];
 
+  // A push into a full store of the evicting kind drops the oldest entry, whose place it takes.
+  assign full = count == (POINTER+1)'(DEPTH);
+  assign take = (pop && head_valid) || (EVICT && push && full);
+
   // pointers and count
-  assign move = clear || push || (pop && head_valid);
+  assign move = clear || push || take;
 
   rgn_clock_gate u_pointer_gate (
     .clk         (clk),
@@ -48,10 +55,10 @@
       if (push) begin
         write_pointer <= write_pointer + 1'b1;
       end
-      if (pop && head_valid) begin
+      if (take) begin
         read_pointer <= read_pointer + 1'b1;
       end
-      count <= count + (POINTER+1)'(push) - (POINTER+1)'(pop && head_valid);
+      count <= count + (POINTER+1)'(push) - (POINTER+1)'(take);
     end
   end
 
@@ -74,4 +81,11 @@
     assign entry[index] = value;
   end
 
+  if (!EVICT) begin : g_no_overflow
+    property no_push_when_full;
+      @(posedge clk) disable iff (!rst_n) !(push && full && !clear && !take);
+    endproperty
+    assert property (no_push_when_full);
+  end
+
 endmodule
