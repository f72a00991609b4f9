diff -ruN -x __pycache__ a/rtl/rgn_tie_option.sv b/rtl/rgn_tie_option.sv
--- a/rtl/rgn_tie_option.sv
+++ b/rtl/rgn_tie_option.sv
@@ -1,26 +1,32 @@
 module rgn_tie_option #(
-  parameter logic VALUE = 1'b0
+  parameter logic VALUE = 1'b0,
+  // the value that the pair was laid out for; a later revision takes the other cell's output,
+  // which changes only metal and vias
+  parameter logic LAID = VALUE
 ) (
   output logic value
 );
 
-  // the cell of the other value stays unconnected beside the used one
+  // the cell of the laid-out value and the one of the other value, side by side
+  logic laid;
   logic other;
 
-  if (VALUE) begin : g_high
-    sg13g2_tiehi u_tie (
-      .L_HI (value)
+  if (LAID) begin : g_high
+    (* dont_touch = "true" *) sg13g2_tiehi u_tie (
+      .L_HI (laid)
     );
     (* dont_touch = "true" *) sg13g2_tielo u_other (
       .L_LO (other)
     );
   end else begin : g_low
-    sg13g2_tielo u_tie (
-      .L_LO (value)
+    (* dont_touch = "true" *) sg13g2_tielo u_tie (
+      .L_LO (laid)
     );
     (* dont_touch = "true" *) sg13g2_tiehi u_other (
       .L_HI (other)
     );
   end
 
+  assign value = (VALUE == LAID) ? laid : other;
+
 endmodule
diff -ruN -x __pycache__ a/rtl/rgn_top_registers.sv b/rtl/rgn_top_registers.sv
--- a/rtl/rgn_top_registers.sv
+++ b/rtl/rgn_top_registers.sv
@@ -40,13 +40,16 @@
 
   // block code, major and minor revision
   localparam logic [15:0] BLOCK_CODE = 16'h5247;
-  localparam logic [15:0] REVISION = 16'h0101;
+  localparam logic [15:0] REVISION = 16'h0102;
+  // the revision that the tie cells were laid out for, in release 1.1
+  localparam logic [15:0] REVISION_LAID = 16'h0101;
 
   logic        access_valid;
   logic        access_write;
   logic [2:0]  access_index;
   logic        write_cycle;
   logic        config_written;
+  logic        delay_taken;
   logic        bist_written;
 
   logic        enable;
@@ -86,8 +89,12 @@
   end
 
   assign write_cycle = access_valid && access_write;
-  assign config_written = write_cycle && (access_index == CTRL || access_index == DELAY
-                                          || access_index == GAIN);
+  // DELAY is written only while the canceller is stopped: a write while CTRL enable is 1 is
+  // ignored and starts no transfer; a write in the data phase after a CTRL write sees the
+  // enable that the CTRL write left
+  assign delay_taken = write_cycle && access_index == DELAY && !enable;
+  assign config_written = write_cycle && (access_index == CTRL || access_index == GAIN)
+                          || delay_taken;
   assign bist_written = write_cycle && access_index == BIST_START && ahb_hwdata[0];
 
   // configuration registers
@@ -100,7 +107,11 @@
     end else if (write_cycle) begin
       case (access_index)
         CTRL: enable <= ahb_hwdata[0];
-        DELAY: delay <= ahb_hwdata[9:0];
+        DELAY: begin
+          if (delay_taken) begin
+            delay <= ahb_hwdata[9:0];
+          end
+        end
         GAIN: begin
           kp <= ahb_hwdata[4:0];
           ki <= ahb_hwdata[12:8];
@@ -131,7 +142,8 @@
   // later revision can be set by a change to metal and vias alone
   for (genvar index = 0; index < 16; index++) begin : g_revision
     rgn_tie_option #(
-      .VALUE (REVISION[index])
+      .VALUE (REVISION[index]),
+      .LAID  (REVISION_LAID[index])
     ) u_bit (
       .value (revision_bits[index])
     );
