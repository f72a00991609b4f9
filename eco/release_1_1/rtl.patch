diff -ruN a/rtl/rgn_tie_option.sv b/rtl/rgn_tie_option.sv
--- a/rtl/rgn_tie_option.sv
+++ b/rtl/rgn_tie_option.sv
@@ -0,0 +1,26 @@
+module rgn_tie_option #(
+  parameter logic VALUE = 1'b0
+) (
+  output logic value
+);
+
+  // the cell of the other value stays unconnected beside the used one
+  logic other;
+
+  if (VALUE) begin : g_high
+    sg13g2_tiehi u_tie (
+      .L_HI (value)
+    );
+    (* dont_touch = "true" *) sg13g2_tielo u_other (
+      .L_LO (other)
+    );
+  end else begin : g_low
+    sg13g2_tielo u_tie (
+      .L_LO (value)
+    );
+    (* dont_touch = "true" *) sg13g2_tiehi u_other (
+      .L_HI (other)
+    );
+  end
+
+endmodule
diff -ruN a/rtl/rgn_top_registers.sv b/rtl/rgn_top_registers.sv
--- a/rtl/rgn_top_registers.sv
+++ b/rtl/rgn_top_registers.sv
@@ -36,6 +36,11 @@
   localparam logic [2:0] BIST_STATUS = 3'd4;
   localparam logic [2:0] BIST_FAIL = 3'd5;
   localparam logic [2:0] STATUS = 3'd6;
+  localparam logic [2:0] IDENT = 3'd7;
+
+  // block code, major and minor revision
+  localparam logic [15:0] BLOCK_CODE = 16'h5247;
+  localparam logic [15:0] REVISION = 16'h0101;
 
   logic        access_valid;
   logic        access_write;
@@ -62,6 +67,7 @@
   logic        done_last;
   logic [1:0]  settle;
   logic        bist_taken;
+  logic [15:0] revision_bits;
 
   assign ahb_hreadyout = 1'b1;
   assign ahb_hresp = 1'b0;
@@ -115,11 +121,22 @@
         BIST_STATUS: ahb_hrdata[1:0] = {bist_busy, bist_finished};
         BIST_FAIL: ahb_hrdata[23:0] = bist_result;
         STATUS: ahb_hrdata[1:0] = {locked_sync, core_ready};
+        IDENT: ahb_hrdata = {BLOCK_CODE, revision_bits};
         default: ;
       endcase
     end
   end
 
+  // each revision bit comes from a tie cell with one of the other value beside it, so that a
+  // later revision can be set by a change to metal and vias alone
+  for (genvar index = 0; index < 16; index++) begin : g_revision
+    rgn_tie_option #(
+      .VALUE (REVISION[index])
+    ) u_bit (
+      .value (revision_bits[index])
+    );
+  end
+
   // signals from the core
   rgn_sync #(
     .WIDTH (5)
