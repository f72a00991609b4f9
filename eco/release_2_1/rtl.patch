diff -ruN -x __pycache__ a/rtl/rgn_path.sv b/rtl/rgn_path.sv
--- a/rtl/rgn_path.sv
+++ b/rtl/rgn_path.sv
@@ -403,10 +403,18 @@
     .sum_data         (sum_data)
   );
 
+  // the macros' reset, buffered at the pin on a branch of its own
+  logic macro_rst_n;
+
+  (* dont_touch = "true" *) sg13g2_buf_8 u_macro_reset (
+    .A (core_rst_n),
+    .X (macro_rst_n)
+  );
+
   // context and chip macros
   rgn_sram_2p u_ctx_phase (
     .clk          (core_clk),
-    .rst_n        (core_rst_n),
+    .rst_n        (macro_rst_n),
     .test_mode    (test_mode),
     .read_enable  (phase_read_enable),
     .read_addr    (phase_read_address),
@@ -429,7 +437,7 @@
 
   rgn_sram_2p u_ctx_est_prev (
     .clk          (core_clk),
-    .rst_n        (core_rst_n),
+    .rst_n        (macro_rst_n),
     .test_mode    (test_mode),
     .read_enable  (previous_read_enable),
     .read_addr    (previous_read_address),
@@ -452,7 +460,7 @@
 
   rgn_sram_2p u_ctx_est_curr (
     .clk          (core_clk),
-    .rst_n        (core_rst_n),
+    .rst_n        (macro_rst_n),
     .test_mode    (test_mode),
     .read_enable  (current_read_enable),
     .read_addr    (current_read_address),
@@ -475,7 +483,7 @@
 
   rgn_sram_2p u_chip_even (
     .clk          (core_clk),
-    .rst_n        (core_rst_n),
+    .rst_n        (macro_rst_n),
     .test_mode    (test_mode),
     .read_enable  (even_read_enable),
     .read_addr    (even_read_address),
@@ -498,7 +506,7 @@
 
   rgn_sram_2p u_chip_odd (
     .clk          (core_clk),
-    .rst_n        (core_rst_n),
+    .rst_n        (macro_rst_n),
     .test_mode    (test_mode),
     .read_enable  (odd_read_enable),
     .read_addr    (odd_read_address),
diff -ruN -x __pycache__ a/rtl/rgn_sram_2p.sv b/rtl/rgn_sram_2p.sv
--- a/rtl/rgn_sram_2p.sv
+++ b/rtl/rgn_sram_2p.sv
@@ -34,17 +34,25 @@
   logic        macro_b_wen;
 
   assign macro_bist_en = bist_en | test_mode;
-  assign macro_a_men = bist_a_men & !test_mode;
-  assign macro_a_wen = bist_a_wen & !test_mode;
-  assign macro_a_ren = bist_a_ren & !test_mode;
-  assign macro_b_men = bist_b_men & !test_mode;
-  assign macro_b_wen = bist_b_wen & !test_mode;
+  assign macro_a_men = bist_a_men & !test_mode & rst_n;
+  assign macro_a_wen = bist_a_wen & !test_mode & rst_n;
+  assign macro_a_ren = bist_a_ren & !test_mode & rst_n;
+  assign macro_b_men = bist_b_men & !test_mode & rst_n;
+  assign macro_b_wen = bist_b_wen & !test_mode & rst_n;
+
+  // while reset is low the enables are held off by its level, since the registers behind them
+  // may not have been cleared before the first clock edge
+  logic        macro_read;
+  logic        macro_write;
+
+  assign macro_read = read_enable & rst_n;
+  assign macro_write = write_enable & rst_n;
 
   RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (read_enable),
+    .A_MEN       (macro_read),
     .A_WEN       (1'b0),
-    .A_REN       (read_enable),
+    .A_REN       (macro_read),
     .A_ADDR      (read_addr),
     .A_DIN       (32'd0),
     .A_DLY       (1'b1),
@@ -59,8 +67,8 @@
     .A_BIST_DIN  (bist_a_data),
     .A_BIST_BM   (32'hffff_ffff),
     .B_CLK       (clk),
-    .B_MEN       (write_enable),
-    .B_WEN       (write_enable),
+    .B_MEN       (macro_write),
+    .B_WEN       (macro_write),
     .B_REN       (1'b0),
     .B_ADDR      (write_addr),
     .B_DIN       (write_data),
