diff -ruN -x __pycache__ a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -163,7 +163,12 @@
      - 868 of 4,473
      - five BIST runs, one per slot phase, each started with all three
        streams busy and followed by a relock, with BIST_FAIL read during and
-       after each run
+       after each run, and IDENT written with all ones, all zeros, its
+       complement and a checkerboard and read after each write, once in
+       traffic before the second run and once during it. The writes in
+       traffic are followed by a read of every other register, STATUS among
+       them three fabric cycles after a write, and those during the run by
+       the BIST_STATUS poll.
    * - ``bist_fault``
      - 89,601
      - 868 of 4,473
@@ -183,8 +188,9 @@
      - core resets released one and two cycles before a sample's cycle, so
        that the sample falls on the second and the third edge after the
        release, STATUS read in the first transfer after a fabric reset while
-       the core is locked, and a GAIN write and reads in test mode after the
-       last sample
+       the core is locked, IDENT read in the ignored transfer before it and in
+       the transfer after it, and a GAIN write, an IDENT write of all ones and
+       reads in test mode after the last sample
 
 The SRAM models of the testbench plant the faults that ``+fault`` lists, each
 entry naming an instance and, optionally, a kind, word, bit, value and second
diff -ruN -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -15,8 +15,8 @@
 from model.top import (
     BIST_FAIL, BIST_LIMIT, BIST_START, BIST_STATUS, BOTH, CORE, CTRL,
     BIST_LOCK_MARGIN, CORE_PERIOD_PS, CROSSING_WINDOW, DELAY, EDGE_MARGIN_PS, FABRIC, FABRIC_PERIOD_PS,
-    GAIN, LOCK_MARGIN, POLL, READ, STATUS, WRITE, Fill, Operation, Reset, Stimulus, cycle_at, fabric_after,
-    fabric_distance, operation_cycle, simulate)
+    GAIN, IDENT, IDENT_VALUE, LOCK_MARGIN, POLL, READ, STATUS, WRITE, Fill, Operation, Reset, Stimulus, cycle_at,
+    fabric_after, fabric_distance, operation_cycle, simulate)
 
 CASES_FOLDER = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
 CHIP_RATE = 3.84e6
@@ -35,6 +35,9 @@
 
 MACROS = ("u_ctx_phase", "u_ctx_est_prev", "u_ctx_est_curr", "u_chip_even", "u_chip_odd")
 
+# writes to IDENT: all ones, all zeros, the complement of its value and a checkerboard
+IDENT_WRITES = (0xFFFFFFFF, 0x00000000, ~IDENT_VALUE & 0xFFFFFFFF, 0xA5A55A5A)
+
 
 def global_context(partition, local):
     return (partition << 7) | local
@@ -113,6 +116,15 @@
                 return operation_cycle(address)
             address += FABRIC_PERIOD_PS
 
+    def ident_writes(self, cycle, spacing=10):
+        self.operation(cycle, READ, IDENT)
+        for value in IDENT_WRITES:
+            cycle += spacing
+            self.operation(cycle, WRITE, IDENT, value)
+            cycle += spacing
+            self.operation(cycle, READ, IDENT)
+        return cycle + spacing
+
     def configure(self, cycle, enable=1):
         self.operation(cycle, WRITE, DELAY, self.delay)
         self.operation(cycle + SETUP_WRITES, WRITE, GAIN, self.gains[0] | (self.gains[1] << 8))
@@ -583,9 +595,26 @@
         lock_cycle = case.cycle(lock)
         stop = lock_cycle + traffic
         case.traffic(segment, lock_cycle, stop)
+        # IDENT written in traffic after the first run's result, with every other register read behind it
+        if run == 1:
+            cycle = case.ident_writes(lock_cycle + 1000)
+
+            # STATUS three fabric cycles after a write to IDENT, while a configuration transfer, had the
+            # write started one, would still hold core_ready at 0
+            case.operation(cycle, WRITE, IDENT, 0xFFFFFFFF)
+            case.operation(cycle + 4, READ, STATUS, mask=3)
+            cycle += 14
+            for address, mask in ((CTRL, 1), (DELAY, 0x3FF), (GAIN, 0x1F1F), (BIST_START, 0xFFFFFFFF),
+                                  (BIST_FAIL, 0xFFFFFF)):
+                case.operation(cycle, READ, address, mask=mask)
+                cycle += 10
         write = case.bist_write_cycle(stop + 40, run)
         case.operation(write, WRITE, BIST_START, 1)
         case.operation(write + 100, READ, BIST_FAIL, mask=0xFFFFFF)
+
+        # and during the run, ahead of the BIST_STATUS poll
+        if run == 1:
+            case.ident_writes(write + 200)
         case.operation(write + 6000, POLL, BIST_STATUS, 1, 1)
         case.operation(write + 6010, READ, BIST_FAIL, mask=0xFFFFFF)
         segment["until"] = case.sample_after(write)
@@ -744,9 +773,13 @@
     lock_cycle = case.cycle(lock)
     case.traffic(segment, lock_cycle, lock_cycle + traffic)
 
-    # STATUS in the first transfer after a fabric reset, while the core is still locked
+    # STATUS in the first transfer after a fabric reset, while the core is still locked, and IDENT
+    # in the ignored transfer before it and in the one after it
     release = case.reset(lock_cycle + traffic + 300, FABRIC, offset=2300)
-    case.operation(case.access_cycle(case.resets[-1].high_ps(), 3), READ, STATUS, 0, mask=3)
+    high = case.resets[-1].high_ps()
+    case.operation(case.access_cycle(high, 1), READ, IDENT)
+    case.operation(case.access_cycle(high, 3), READ, STATUS, 0, mask=3)
+    case.operation(case.access_cycle(high, 5), READ, IDENT)
     case.resize(case.sample_after(release + 600))
     for segment in case.segments:
         case.schedule(segment, case.count)
@@ -759,6 +792,9 @@
     case.operation(test_from + 40, WRITE, GAIN, 0x0B05)
     case.operation(test_from + 100, READ, GAIN, mask=0x1F1F)
     case.operation(test_from + 160, READ, CTRL, mask=1)
+    case.operation(test_from + 220, WRITE, IDENT, 0xFFFFFFFF)
+    case.operation(test_from + 280, READ, IDENT)
+    case.operation(test_from + 340, READ, GAIN, mask=0x1F1F)
     return case, test_from + 400
 
 
diff -ruN -x __pycache__ a/model/tests/test_top.py b/model/tests/test_top.py
--- a/model/tests/test_top.py
+++ b/model/tests/test_top.py
@@ -6,8 +6,8 @@
 from model.arithmetic import estimate_beat, symbol_beat
 from model.partition import ModelError
 from model.top import (
-    BIST_FAIL, BIST_START, BIST_STATUS, CORE, CTRL, DELAY, FABRIC, GAIN, POLL, READ, STATUS, WRITE,
-    CORE_PERIOD_PS, FABRIC_PERIOD_PS, Registers, fabric_after, simulate)
+    BIST_FAIL, BIST_START, BIST_STATUS, CORE, CTRL, DELAY, FABRIC, GAIN, IDENT, IDENT_VALUE, POLL, READ, STATUS,
+    WRITE, CORE_PERIOD_PS, FABRIC_PERIOD_PS, Registers, fabric_after, simulate)
 
 
 def quiet_case(samples=600, delay=100):
@@ -169,6 +169,36 @@
         Registers(case.stimulus(case.cycle(case.count) + 40))
 
 
+def test_ident_is_constant_and_ignores_writes():
+    assert (IDENT, IDENT_VALUE) == (0x1C, 0x5247_0101)
+    case, segment, lock = quiet_case(samples=400)
+    write = case.cycle(lock) + 2000
+    case.operation(write, WRITE, GAIN, 0x0305)
+    cycle = case.ident_writes(write + 100)
+    others = ((STATUS, 1), (CTRL, 1), (DELAY, 0x3FF), (GAIN, 0x1F1F), (BIST_START, 0xFFFFFFFF),
+              (BIST_FAIL, 0xFFFFFF))
+    for address, mask in others:
+        case.operation(cycle, READ, address, mask=mask)
+        cycle += 10
+    result = run(case)
+    writes = [operation.data for operation in result.operations
+              if operation.kind == WRITE and operation.address == IDENT]
+    assert writes == list(gen_cases.IDENT_WRITES) and 0xFFFFFFFF in writes
+    reads = [(operation.address, operation.data) for operation in result.operations if operation.kind == READ]
+    assert reads[-11:] == [(IDENT, IDENT_VALUE)] * 5 + [
+        (STATUS, 1), (CTRL, 1), (DELAY, 100), (GAIN, 0x0305), (BIST_START, 0), (BIST_FAIL, 0)]
+
+
+def test_ident_reads_zero_only_in_ignored_transfers():
+    case, segment, lock = quiet_case(samples=300)
+    case.reset(case.cycle(lock) + 2000, FABRIC, offset=1700)
+    high = case.resets[-1].high_ps()
+    case.operation(case.access_cycle(high, 1), READ, IDENT)
+    case.operation(case.access_cycle(high, 3), READ, IDENT)
+    reads = [operation.data for operation in run(case).operations if operation.kind == READ]
+    assert reads[-2:] == [0, IDENT_VALUE]
+
+
 def test_samples_before_the_first_lock_pass_through():
     case, segment, lock = quiet_case(samples=200)
     case.antenna()
diff -ruN -x __pycache__ a/model/top.py b/model/top.py
--- a/model/top.py
+++ b/model/top.py
@@ -43,10 +43,16 @@
 FILL_SPACING = {"chip": 5, "sym": 1, "est": 1}
 
 WRITE, READ, POLL = 0, 1, 2
-CTRL, DELAY, GAIN, BIST_START, BIST_STATUS, BIST_FAIL, STATUS = range(0, 28, 4)
+CTRL, DELAY, GAIN, BIST_START, BIST_STATUS, BIST_FAIL, STATUS, IDENT = range(0, 32, 4)
 CORE, FABRIC, BOTH = 1, 2, 3
 GAIN_RESET = KP_RESET | (KI_RESET << 8)
 
+# block code, major and minor revision of release 1.1
+BLOCK_CODE = 0x5247
+MAJOR_REVISION = 1
+MINOR_REVISION = 1
+IDENT_VALUE = (BLOCK_CODE << 16) | (MAJOR_REVISION << 8) | MINOR_REVISION
+
 
 def cycle_at(time):
     return time // CORE_PERIOD_PS + 1
@@ -305,6 +311,8 @@
             return ready or 0
         if register == BIST_STATUS:
             raise ModelError("BIST_STATUS is only polled")
+        if register == IDENT:
+            return IDENT_VALUE
         return 0
 
     # the first transfer after a fabric reset reads STATUS from synchroniser stages that are still in reset
diff -ruN -x __pycache__ a/tb/rgn_tb.sv b/tb/rgn_tb.sv
--- a/tb/rgn_tb.sv
+++ b/tb/rgn_tb.sv
@@ -14,6 +14,7 @@
   localparam int NEVER = 32'h7fffffff;
   localparam int SLOT_PHASES = 5;
   localparam int INTERVAL_OFFSET = 3;
+  localparam logic [31:0] IDENT_VALUE = 32'h5247_0101;
 
   // margins in core cycles around the crossings, which take a few cycles of either clock
   localparam int BIST_START_MARGIN = 16;
@@ -167,6 +168,7 @@
       $display("BENCH FAIL");
       $finish;
     end
+    // an earlier release's copy of the sources names its own cases here (mk/sources.mk)
     folder = {"tests/cases/", test_name};
     if (!readable({folder, "/meta.hex"})) begin
       $display("ERROR case %s has no meta.hex", folder);
@@ -724,6 +726,12 @@
     if (running && fabric_rst_n === 1'b1 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
       fail($sformatf("hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
 
+  bit read_data_phase = 0;
+
+  always @(negedge bus_clk)
+    if (running && fabric_rst_n === 1'b1 && !read_data_phase && ahb_hrdata !== 32'h0)
+      fail($sformatf("hrdata %h outside the data phase of a read", ahb_hrdata));
+
   // transfer outcomes
   localparam int TAKEN = 0;
   localparam int IGNORED = 1;
@@ -741,6 +749,7 @@
     ahb_haddr = address;
     ahb_hsize = $urandom;
     @(posedge bus_clk);
+    read_data_phase = !write;
     resets_before = fabric_reset_count;
     if (fabric_rst_n !== 1'b1 || $realtime - fabric_rise_time < 2 * fabric_period)
       outcome = IGNORED;
@@ -752,6 +761,7 @@
     @(negedge bus_clk);
     read_data = ahb_hrdata;
     @(posedge bus_clk);
+    read_data_phase = 0;
     if (fabric_reset_count != resets_before)
       outcome = CUT;
 
@@ -819,8 +829,8 @@
       end
       3'd5: if (status_done && data[23:0] !== fault_mask[23:0])
         fail($sformatf("BIST_FAIL reads %h after a run, expected %h", data[23:0], fault_mask[23:0]));
-      3'd7: if (data !== 32'h0)
-        fail($sformatf("unmapped address %h reads %h", address, data));
+      3'd7: if (data !== IDENT_VALUE)
+        fail($sformatf("IDENT reads %h at %h, expected %h", data, address, IDENT_VALUE));
       default: ;
     endcase
   endfunction
