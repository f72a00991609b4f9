diff -ruN -x __pycache__ a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -34,8 +34,9 @@
      - applies to
    * - crossing window
      - 40
-     - a CTRL, DELAY, GAIN or BIST_START write reaching the core, counted from
-       the end of its data phase (the specification's bound)
+     - a CTRL, GAIN or BIST_START write, or a DELAY write that is taken,
+       reaching the core, counted from the end of its data phase (the
+       specification's bound)
    * - resend window
      - 200
      - the configuration sent after a reset reaching the core
@@ -68,13 +69,28 @@
 rises 1.285 ns after the core edge that ends cycle 0 and every 10 ns after it,
 and an operation drives its address phase 1 ns after a fabric edge, so the
 model knows the fabric edge of every address phase except after a poll, whose
-end it only bounds. It needs these edges for the first two fabric cycles after
+end it only bounds. A back-to-back write puts the address phase of the
+operation behind it, a single write or read, in its own data phase, one
+fabric cycle after its own address phase. Both must be taken, so the model
+raises where such a pair meets a fabric reset or the two cycles after it. It needs these edges for the first two fabric cycles after
 ``fabric_rst_n`` rises, in which transfers are ignored, and it raises where a
 fabric reset is released within 0.5 ns of a fabric edge.
 
 A STATUS read in the first transfer after a fabric reset reads 0, whatever
 the core's state, and is predicted so.
 
+A DELAY write is taken only while CTRL enable, as the earlier writes left it,
+is 0. The model applies the register writes in transfer order, so in two
+writes back to back a DELAY write after a CTRL write sees the new enable and
+one before it the old. A DELAY write that is ignored starts no transfer and
+opens no crossing window, so STATUS.core_ready keeps its value and a slot
+start after it needs no margin. A write that starts a transfer sets
+core_ready to 0 in the transfer right behind it, and also when that transfer
+is a read back to back with the write, because the acknowledge crosses two
+synchroniser stages into the fabric clock before core_ready can rise. The
+model predicts core_ready 0 there, and raises for any other read inside the
+window as before.
+
 A slot start in the first 256 cycles after a core reset is released never
 locks, because every partition still sweeps its macros and shows ``run_ready``
 0. The model predicts it as ignored rather than raising.
@@ -140,10 +156,16 @@
      - four users with phase and Doppler offsets, and single corrections
        swept over every cycle around their context's visit
    * - ``delays``
-     - 14,881
-     - 733 of 737
+     - 22,381
+     - 1,104 of 1,112
      - one user with paths at 0, 1, 219 and 220 half chips at the full chip
-       lead
+       lead; a DELAY write in traffic with STATUS read in the next transfer
+       and DELAY read behind it; after the traffic, CTRL and DELAY written
+       back to back in both orders with CTRL writing 0 and 1, each followed
+       by a read of DELAY; a DELAY write alone while stopped with STATUS read
+       in the next transfer; and a relock that takes the last DELAY written
+       (521, odd, after 400) and holds it through a second DELAY write in
+       traffic
    * - ``estimates``
      - 22,881
      - 1,133 of 1,137
@@ -168,7 +190,9 @@
        traffic before the second run and once during it. The writes in
        traffic are followed by a read of every other register, STATUS among
        them three fabric cycles after a write, and those during the run by
-       the BIST_STATUS poll.
+       the BIST_STATUS poll. After each group DELAY is written, while CTRL
+       enable is 1, with STATUS read in the next transfer and DELAY read
+       behind it, so the relock after the run shows the held delay.
    * - ``bist_fault``
      - 89,601
      - 868 of 4,473
diff -ruN -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -13,7 +13,7 @@
     REGEN_LATENCY, SAMPLE_CYCLES, SLOT_SAMPLES, USERS, chip_beat, estimate_beat, pack_sample,
     rrc_taps, symbol_beat)
 from model.top import (
-    BIST_FAIL, BIST_LIMIT, BIST_START, BIST_STATUS, BOTH, CORE, CTRL,
+    BACK_TO_BACK, BIST_FAIL, BIST_LIMIT, BIST_START, BIST_STATUS, BOTH, CORE, CTRL,
     BIST_LOCK_MARGIN, CORE_PERIOD_PS, CROSSING_WINDOW, DELAY, EDGE_MARGIN_PS, FABRIC, FABRIC_PERIOD_PS,
     GAIN, IDENT, IDENT_VALUE, LOCK_MARGIN, POLL, READ, STATUS, WRITE, Fill, Operation, Reset, Stimulus, cycle_at,
     fabric_after, fabric_distance, operation_cycle, simulate)
@@ -116,6 +116,18 @@
                 return operation_cycle(address)
             address += FABRIC_PERIOD_PS
 
+    def back_to_back(self, cycle, first, second):
+        self.operation(cycle, BACK_TO_BACK, first[0], first[1])
+        self.operation(cycle, WRITE, second[0], second[1])
+
+    # a DELAY write while CTRL enable is 1, with STATUS read in the next transfer, where a
+    # transfer that the write started would hold core_ready at 0, and DELAY read behind it
+    def held_delay(self, cycle, value):
+        self.operation(cycle, WRITE, DELAY, value)
+        self.operation(cycle + 1, READ, STATUS, mask=1)
+        self.operation(cycle + 10, READ, DELAY, mask=0x3FF)
+        return cycle + 20
+
     def ident_writes(self, cycle, spacing=10):
         self.operation(cycle, READ, IDENT)
         for value in IDENT_WRITES:
@@ -142,11 +154,12 @@
 
     def schedule(self, segment, end_sample):
         lock = segment["lock"]
-        air = REGEN_LATENCY - self.delay
+        delay = segment.get("delay", self.delay)
+        air = REGEN_LATENCY - delay
         first = lock if air % 2 == 0 else lock + 1
         intervals = []
         for sample in range(first, end_sample, 6):
-            air_time = sample + REGEN_LATENCY - self.delay - lock
+            air_time = sample + REGEN_LATENCY - delay - lock
             slot, offset = divmod(air_time, SLOT_SAMPLES)
             intervals.append({
                 "sample": sample, "cycle": self.cycle(sample) + 3,
@@ -289,11 +302,13 @@
         self.resets.append(reset)
         return reset.release_cycle()
 
-    def next_segment(self, lock, parity):
+    def next_segment(self, lock, parity, delay=None):
         previous = self.segments[-1]
         previous.setdefault("until", lock)
         segment = self.slot_start(lock, parity)
         segment["from"] = previous["until"]
+        if delay is not None:
+            segment["delay"] = delay
         self.schedule(segment, self.count)
         return segment
 
@@ -461,7 +476,7 @@
     case = Case("delays", 0, 400, seed=3)
     case.configure(SETUP_WRITES)
     lock = case.first_lock()
-    case.resize(lock + 700)
+    case.resize(lock + 1130)
     segment = case.slot_start(lock, 0)
     intervals = case.schedule(segment, case.count)
     target = case.add_user(1, 5, strength=120.0, delays=[0, 1, MAX_DELAY, MAX_DELAY + 1])
@@ -469,13 +484,61 @@
     for partition in (0, 2, 3):
         for local in range(0, USERS, 3):
             case.add_user(partition, local, strength=15.0)
+    others = [user for user in case.users if user is not target]
 
     lock_cycle = case.cycle(lock)
+    stop = lock_cycle + 14000
+    last = next(index for index, interval in enumerate(intervals) if interval["cycle"] - 2 >= stop)
     case.enable_all(lock_cycle, intervals[0]["parity"])
     case.prefill(segment)
-    case.chips_for(segment)
-    case.symbols_for(segment, lock_cycle + 1400, case.cycle(case.count) - 200,
-                     users=[user for user in case.users if user is not target])
+    case.chips_for(segment, last_interval=last)
+    case.symbols_for(segment, lock_cycle + 1400, stop - 200, users=others)
+
+    # DELAY written in traffic is held
+    case.operation(lock_cycle + 3000, READ, DELAY, mask=0x3FF)
+    case.held_delay(lock_cycle + 3010, 0x2AA)
+
+    # CTRL and DELAY back to back in both orders, after the traffic
+    cycle = stop + 300
+    case.back_to_back(cycle, (DELAY, 0x155), (CTRL, 0))
+    case.operation(cycle + 10, READ, DELAY, mask=0x3FF)
+    case.operation(cycle + 20, READ, CTRL, mask=1)
+    cycle += 100
+    case.back_to_back(cycle, (CTRL, 1), (DELAY, 0x0F0))
+    case.operation(cycle + 10, READ, DELAY, mask=0x3FF)
+    cycle += 100
+    case.back_to_back(cycle, (CTRL, 0), (DELAY, 0x3FF))
+    case.operation(cycle + 10, READ, DELAY, mask=0x3FF)
+
+    # a DELAY write alone starts a transfer while CTRL enable is 0
+    cycle += 100
+    case.operation(cycle, WRITE, DELAY, 0x1C3)
+    case.operation(cycle + 1, READ, STATUS, mask=1)
+    case.operation(cycle + 10, POLL, STATUS, 1, 1)
+    case.operation(cycle + 100, READ, DELAY, mask=0x3FF)
+
+    # the delay that the next lock takes
+    delay = 521
+    cycle += 200
+    case.back_to_back(cycle, (DELAY, delay), (CTRL, 1))
+    case.operation(cycle + 10, READ, DELAY, mask=0x3FF)
+    case.operation(cycle + 20, POLL, STATUS, 1, 1)
+
+    lock = case.sample_after(cycle + LOCK_MARGIN + 100)
+    segment = case.next_segment(lock, 1, delay)
+    lock_cycle = case.cycle(lock)
+    case.reenable(segment, lock_cycle)
+    start = lock_cycle + 1200
+    stop = start + 4400
+    intervals = segment["intervals"]
+    first = next(index for index, interval in enumerate(intervals) if interval["cycle"] - 2 >= start)
+    last = next(index for index, interval in enumerate(intervals) if interval["cycle"] - 2 >= stop)
+    case.prefill({"intervals": [intervals[first]]})
+    case.chips_for(segment, first_interval=first, last_interval=last)
+    case.symbols_for(segment, start + 1400, stop - 200, users=others)
+    case.held_delay(start + 2000, 0)
+    case.resize(case.sample_after(stop + 400))
+    case.link_segments()
     case.antenna()
     return case, case.cycle(case.count) + 40
 
@@ -608,13 +671,17 @@
                                   (BIST_FAIL, 0xFFFFFF)):
                 case.operation(cycle, READ, address, mask=mask)
                 cycle += 10
+
+            # DELAY written while enabled is held, so the relock after the run keeps the delay
+            case.held_delay(cycle, ~case.delay & 0x3FF)
         write = case.bist_write_cycle(stop + 40, run)
         case.operation(write, WRITE, BIST_START, 1)
         case.operation(write + 100, READ, BIST_FAIL, mask=0xFFFFFF)
 
         # and during the run, ahead of the BIST_STATUS poll
         if run == 1:
-            case.ident_writes(write + 200)
+            cycle = case.ident_writes(write + 200)
+            case.held_delay(cycle, 0x2AA)
         case.operation(write + 6000, POLL, BIST_STATUS, 1, 1)
         case.operation(write + 6010, READ, BIST_FAIL, mask=0xFFFFFF)
         segment["until"] = case.sample_after(write)
diff -ruN -x __pycache__ a/model/tests/test_top.py b/model/tests/test_top.py
--- a/model/tests/test_top.py
+++ b/model/tests/test_top.py
@@ -6,8 +6,8 @@
 from model.arithmetic import estimate_beat, symbol_beat
 from model.partition import ModelError
 from model.top import (
-    BIST_FAIL, BIST_START, BIST_STATUS, CORE, CTRL, DELAY, FABRIC, GAIN, IDENT, IDENT_VALUE, POLL, READ, STATUS,
-    WRITE, CORE_PERIOD_PS, FABRIC_PERIOD_PS, Registers, fabric_after, simulate)
+    BACK_TO_BACK, BIST_FAIL, BIST_START, BIST_STATUS, CORE, CTRL, DELAY, FABRIC, GAIN, IDENT, IDENT_VALUE, POLL,
+    READ, STATUS, WRITE, CORE_PERIOD_PS, FABRIC_PERIOD_PS, Registers, fabric_after, simulate)
 
 
 def quiet_case(samples=600, delay=100):
@@ -80,12 +80,22 @@
     case = gen_cases.Case("close", 0, 100, seed=9)
     case.configure(gen_cases.SETUP_WRITES)
     case.resize(300)
-    case.operation(2000, WRITE, DELAY, 50)
+    case.operation(2000, WRITE, GAIN, 0x0305)
     case.slot_start(case.sample_after(2000 + 60), 0)
     with pytest.raises(ModelError, match="margin after a configuration write"):
         run(case)
 
 
+def test_held_delay_write_opens_no_margin():
+    case = gen_cases.Case("close", 0, 100, seed=9)
+    case.configure(gen_cases.SETUP_WRITES)
+    case.resize(300)
+    case.operation(2000, WRITE, DELAY, 50)
+    lock = case.sample_after(2000 + 60)
+    case.slot_start(lock, 0)
+    assert run(case).locks == [(lock, case.cycle(lock) + 1)]
+
+
 def test_beats_around_an_unlock_raise():
     case, segment, lock = quiet_case()
     write = case.cycle(lock) + 2000
@@ -170,7 +180,7 @@
 
 
 def test_ident_is_constant_and_ignores_writes():
-    assert (IDENT, IDENT_VALUE) == (0x1C, 0x5247_0101)
+    assert (IDENT, IDENT_VALUE) == (0x1C, 0x5247_0102)
     case, segment, lock = quiet_case(samples=400)
     write = case.cycle(lock) + 2000
     case.operation(write, WRITE, GAIN, 0x0305)
@@ -287,3 +297,86 @@
             committed = folder / name / generated.name
             assert committed.exists(), f"{name}/{generated.name} is not committed"
             assert committed.read_bytes() == generated.read_bytes(), f"{name}/{generated.name} is stale"
+
+
+def reads_of(result, register):
+    return [operation.data for operation in result.operations
+            if operation.kind == READ and operation.address == register]
+
+
+def test_delay_write_while_enabled_is_held():
+    case, segment, lock = quiet_case(samples=400)
+    cycle = case.cycle(lock) + 2000
+    case.held_delay(cycle, 0x2AA)
+    stimulus = case.stimulus(case.cycle(case.count) + 40)
+    registers = Registers(stimulus)
+    held = len(stimulus.operations) - 3
+    assert registers.held_delays == [held]
+    assert registers.address_edges[held + 1] == registers.address_edges[held] + 2 * FABRIC_PERIOD_PS
+    assert [window.low for window, _ in registers.config if window.low > cycle] == []
+    result = simulate(stimulus)
+    assert reads_of(result, STATUS)[-1] == 1
+    assert reads_of(result, DELAY) == [100]
+
+
+def test_taken_delay_write_clears_core_ready_in_the_next_read():
+    case, segment, lock = quiet_case(samples=400)
+    cycle = case.cycle(lock) + 2000
+    case.operation(cycle, WRITE, CTRL, 0)
+    case.operation(cycle + 200, WRITE, DELAY, 0x1C3)
+    case.operation(cycle + 201, READ, STATUS, mask=1)
+    case.operation(cycle + 210, POLL, STATUS, 1, 1)
+    case.operation(cycle + 300, READ, DELAY, mask=0x3FF)
+    result = run(case)
+    assert reads_of(result, STATUS)[-1] == 0
+    assert reads_of(result, DELAY) == [0x1C3]
+
+
+def test_back_to_back_ctrl_and_delay():
+    case, segment, lock = quiet_case(samples=500)
+    cycle = case.cycle(lock) + 2000
+
+    # delay then CTRL 0 while enabled, CTRL 1 then delay, CTRL 0 then delay, delay then CTRL 1
+    pairs = (((DELAY, 0x155), (CTRL, 0)), ((CTRL, 1), (DELAY, 0x0F0)), ((CTRL, 0), (DELAY, 0x3FF)),
+             ((DELAY, 0x209), (CTRL, 1)))
+    for first, second in pairs:
+        case.back_to_back(cycle, first, second)
+        case.operation(cycle + 10, READ, DELAY, mask=0x3FF)
+        case.operation(cycle + 20, READ, CTRL, mask=1)
+        cycle += 100
+    stimulus = case.stimulus(case.cycle(case.count) + 40)
+    registers = Registers(stimulus)
+    pair_indices = [index for index, operation in enumerate(stimulus.operations) if operation.kind == BACK_TO_BACK]
+    for index in pair_indices:
+        assert registers.address_edges[index + 1] == registers.address_edges[index] + FABRIC_PERIOD_PS
+    assert registers.held_delays == [pair_indices[0], pair_indices[1] + 1]
+    result = simulate(stimulus)
+    assert reads_of(result, DELAY) == [100, 100, 0x3FF, 0x209]
+    assert reads_of(result, CTRL) == [0, 1, 0, 1]
+
+
+def test_back_to_back_needs_a_single_transfer_behind_it():
+    case, segment, lock = quiet_case(samples=300)
+    cycle = case.cycle(lock) + 2000
+    case.operation(cycle, BACK_TO_BACK, CTRL, 0)
+    case.operation(cycle, POLL, STATUS, 1, 1)
+    with pytest.raises(ModelError, match="no single transfer"):
+        run(case)
+
+
+def test_lock_takes_the_delay_written_while_stopped():
+    case, segment, lock = quiet_case(samples=900)
+    cycle = case.cycle(lock) + 4000
+    case.operation(cycle, WRITE, DELAY, 0x2AA)
+    case.back_to_back(cycle + 100, (CTRL, 0), (DELAY, 0x1C3))
+    case.back_to_back(cycle + 200, (DELAY, 521), (CTRL, 1))
+    relock = case.sample_after(cycle + 200 + gen_cases.LOCK_MARGIN)
+    case.slot_start(relock, 1)
+    case.antenna()
+    result = run(case)
+    assert [sample for sample, _ in result.locks] == [lock, relock]
+    after = range(relock + 530, case.count)
+    assert all(result.care[index] for index in after)
+    assert [result.output[index] for index in after] == [case.samples[index - 521][2] for index in after]
+    before = range(100, case.sample_after(cycle))
+    assert [result.output[index] for index in before] == [case.samples[index - 100][2] for index in before]
diff -ruN -x __pycache__ a/model/top.py b/model/top.py
--- a/model/top.py
+++ b/model/top.py
@@ -42,15 +42,16 @@
 # partition's free slot rate, so chip_ready stays high until the timebase unlocks
 FILL_SPACING = {"chip": 5, "sym": 1, "est": 1}
 
-WRITE, READ, POLL = 0, 1, 2
+# a back-to-back write holds the next operation's address phase in its own data phase
+WRITE, READ, POLL, BACK_TO_BACK = 0, 1, 2, 3
 CTRL, DELAY, GAIN, BIST_START, BIST_STATUS, BIST_FAIL, STATUS, IDENT = range(0, 32, 4)
 CORE, FABRIC, BOTH = 1, 2, 3
 GAIN_RESET = KP_RESET | (KI_RESET << 8)
 
-# block code, major and minor revision of release 1.1
+# block code, major and minor revision of release 1.2
 BLOCK_CODE = 0x5247
 MAJOR_REVISION = 1
-MINOR_REVISION = 1
+MINOR_REVISION = 2
 IDENT_VALUE = (BLOCK_CODE << 16) | (MAJOR_REVISION << 8) | MINOR_REVISION
 
 
@@ -168,6 +169,8 @@
         self.read_values = {}
         self.address_edges = {}
         self.locked_reads = {}
+        self.held_delays = []
+        self.transfer_ends = set()
         self.build()
 
     def current(self):
@@ -183,21 +186,37 @@
         pending = list(resets)
         free = FABRIC_EDGE_PS
         exact = True
-        for index, operation in enumerate(self.stimulus.operations):
+        follows = None
+        operations = self.stimulus.operations
+        for index, operation in enumerate(operations):
             first = first_check(operation.cycle)
-            if exact or first >= free:
-                check = max(first, free)
+            if follows is not None:
+                if operation.kind not in (WRITE, READ):
+                    raise ModelError(f"operation {index} follows a back-to-back write but is no single transfer")
+                address = follows
                 known = True
             else:
-                check = free
-                known = False
-            if operation.kind == WRITE and check != first:
-                raise ModelError(f"write at {operation.cycle} may wait on an earlier operation")
-            address = check + FABRIC_PERIOD_PS
+                if exact or first >= free:
+                    check = max(first, free)
+                    known = True
+                else:
+                    check = free
+                    known = False
+                if operation.kind in (WRITE, BACK_TO_BACK) and check != first:
+                    raise ModelError(f"write at {operation.cycle} may wait on an earlier operation")
+                address = check + FABRIC_PERIOD_PS
             while pending and pending[0].low_ps() < address:
                 self.reset(pending.pop(0))
             self.address_edges[index] = address
             outcome = self.access(address, known)
+            paired = follows is not None or operation.kind == BACK_TO_BACK
+            if paired and outcome != "normal":
+                raise ModelError(f"back-to-back transfer {index} falls in or just after a fabric reset")
+            follows = None
+            if operation.kind == BACK_TO_BACK:
+                if index + 1 == len(operations):
+                    raise ModelError(f"back-to-back write {index} is the last operation")
+                follows = address + FABRIC_PERIOD_PS
             free = address + FABRIC_PERIOD_PS
             exact = True
             if outcome == "during":
@@ -210,8 +229,8 @@
                 elif operation.kind == POLL:
                     raise ModelError(f"poll at {operation.cycle} in the first fabric cycles after a reset")
                 continue
-            if operation.kind == WRITE:
-                self.write(operation, address)
+            if operation.kind in (WRITE, BACK_TO_BACK):
+                self.write(operation, address, index)
             elif operation.kind == READ:
                 self.read_values[index] = self.read(operation, address, index)
             else:
@@ -236,12 +255,19 @@
     def in_core_reset(self, cycle):
         return any(window.low <= cycle < window.high for window in self.core_resets)
 
-    def write(self, operation, address):
+    def write(self, operation, address, index):
         cycle = cycle_at(address)
         data_cycle = cycle_at(address + FABRIC_PERIOD_PS)
+
+        # DELAY holds off while CTRL enable, as written by every earlier write, is 1; a CTRL
+        # write whose data phase holds this write's address phase has already taken effect
+        if operation.address == DELAY and self.values[CTRL] & 1:
+            self.held_delays.append(index)
+            return
         if operation.address in (CTRL, DELAY, GAIN):
             mask = {CTRL: 1, DELAY: 0x3FF, GAIN: 0x1F1F}[operation.address]
             self.values[operation.address] = operation.data & mask
+            self.transfer_ends.add(address + FABRIC_PERIOD_PS)
             for window in self.core_resets:
                 if window.low <= data_cycle < window.high:
                     self.config.append((Window(window.high, window.high + RESEND_WINDOW), self.current()))
@@ -303,6 +329,8 @@
         if register == STATUS:
             if self.first_after_fabric_reset(address):
                 return 0
+            if self.just_written(address):
+                return 0
             ready = self.core_ready(cycle)
             if ready is None and operation.mask & 1:
                 raise ModelError(f"STATUS read at {cycle} while core_ready may change")
@@ -315,6 +343,11 @@
             return IDENT_VALUE
         return 0
 
+    # The acknowledge of a transfer crosses two synchroniser stages into the fabric clock, so it
+    # cannot be seen in the data phase of the read right after the write that started the transfer.
+    def just_written(self, address):
+        return (address in self.transfer_ends or address - FABRIC_PERIOD_PS in self.transfer_ends)
+
     # the first transfer after a fabric reset reads STATUS from synchroniser stages that are still in reset
     def first_after_fabric_reset(self, address):
         for reset in self.stimulus.resets:
diff -ruN -x __pycache__ a/tb/mutants/release_1_2.py b/tb/mutants/release_1_2.py
--- a/tb/mutants/release_1_2.py
+++ b/tb/mutants/release_1_2.py
@@ -0,0 +1,144 @@
+#!/usr/bin/env python3
+"""Runs the testbench on mutants of release 1.2's DELAY write hold-off and revision select."""
+import argparse
+import json
+import pathlib
+import shlex
+import shutil
+import subprocess
+import sys
+from concurrent.futures import ThreadPoolExecutor
+
+ROOT = pathlib.Path(__file__).resolve().parents[2]
+REGISTERS = "rtl/rgn_top_registers.sv"
+TIE = "rtl/rgn_tie_option.sv"
+HOLD_RUNS = ["delays", "bist"]
+IDENT_RUNS = ["bist", "restart"]
+
+# name: file, text before, text after, runs that must catch it, expected outcome
+MUTANTS = {
+    "hold_off_dropped": (
+        REGISTERS, "access_index == DELAY && !enable;", "access_index == DELAY;", HOLD_RUNS, "caught"),
+    "enable_not_inverted": (
+        REGISTERS, "access_index == DELAY && !enable;", "access_index == DELAY && enable;", HOLD_RUNS, "caught"),
+    "held_write_transfers": (
+        REGISTERS,
+        "assign config_written = write_cycle && (access_index == CTRL || access_index == GAIN)\n"
+        "                          || delay_taken;",
+        "assign config_written = write_cycle && (access_index == CTRL || access_index == DELAY\n"
+        "                                        || access_index == GAIN);",
+        HOLD_RUNS, "caught"),
+    "delay_transfer_dropped": (
+        REGISTERS,
+        "assign config_written = write_cycle && (access_index == CTRL || access_index == GAIN)\n"
+        "                          || delay_taken;",
+        "assign config_written = write_cycle && (access_index == CTRL || access_index == GAIN);",
+        ["delays"], "caught"),
+    "register_not_held": (
+        REGISTERS,
+        "          if (delay_taken) begin\n            delay <= ahb_hwdata[9:0];\n          end\n",
+        "          delay <= ahb_hwdata[9:0];\n",
+        HOLD_RUNS, "caught"),
+    "revision_bit0": (REGISTERS, "REVISION = 16'h0102;", "REVISION = 16'h0103;", IDENT_RUNS, "caught"),
+    "revision_bit1": (REGISTERS, "REVISION = 16'h0102;", "REVISION = 16'h0100;", IDENT_RUNS, "caught"),
+    "selection_inverted": (
+        TIE, "assign value = (VALUE == LAID) ? laid : other;", "assign value = (VALUE == LAID) ? other : laid;",
+        IDENT_RUNS, "caught"),
+    "laid_cell_only": (TIE, "assign value = (VALUE == LAID) ? laid : other;", "assign value = laid;",
+                       IDENT_RUNS, "caught"),
+
+    # LAID only picks which cell of a bit's pair is named u_tie, and value is VALUE whatever LAID
+    # is, so these must pass every run
+    "laid_bit0": (REGISTERS, "REVISION_LAID = 16'h0101;", "REVISION_LAID = 16'h0100;", IDENT_RUNS, "equal"),
+    "laid_bit1": (REGISTERS, "REVISION_LAID = 16'h0101;", "REVISION_LAID = 16'h0103;", IDENT_RUNS, "equal"),
+}
+
+
+def make_copy(folder, mutant):
+    if folder.exists():
+        shutil.rmtree(folder)
+    shutil.copytree(ROOT / "rtl", folder / "rtl")
+    if mutant is None:
+        return
+    path, before, after = mutant[:3]
+    target = folder / path
+    text = target.read_text()
+    if text.count(before) != 1:
+        sys.exit(f"{path}: the text to change is found {text.count(before)} times, not once:\n{before}")
+    target.write_text(text.replace(before, after))
+
+
+def write_design(folder, runs):
+    design = json.loads((ROOT / "design.json").read_text())
+    design["files"] = [str(folder / name) if name.startswith("rtl/") else name for name in design["files"]]
+    chosen = [entry for entry in design["bench"]["plusargs"] if entry.split()[0] in [f"+test={run}" for run in runs]]
+    if len(chosen) != len(runs):
+        sys.exit(f"design.json has no run for some of {runs}")
+    design["bench"]["plusargs"] = chosen
+    path = folder / "design.json"
+    path.write_text(json.dumps(design, indent=2) + "\n")
+    return path, [entry.split()[0][len("+test="):] for entry in chosen]
+
+
+# the runs that ended in BENCH FAIL, and the first error of the first of them
+def bench_failures(folder, runs):
+    failing = []
+    first = None
+    for index, run_name in enumerate(runs):
+        log = folder / "sim" / f"run{index}.log"
+        lines = log.read_text(errors="replace").splitlines() if log.exists() else []
+        if any("BENCH FAIL" in line for line in lines):
+            failing.append(run_name)
+            if first is None:
+                errors = [line for line in lines if line.startswith("ERROR")]
+                first = errors[0] if errors else lines[-1]
+    return failing, first
+
+
+def run(name, mutant, runs, bench, out):
+    folder = out / name
+    make_copy(folder, mutant)
+    design, runs = write_design(folder, runs)
+    command = bench.format(design=design, out=folder / "sim")
+    with open(folder / "bench.log", "w") as handle:
+        result = subprocess.run(shlex.split(command), cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
+    return name, result.returncode, bench_failures(folder, runs)
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--out", type=pathlib.Path, required=True)
+    parser.add_argument("--bench", required=True, help="bench command with {design} and {out}")
+    parser.add_argument("--jobs", type=int, default=1)
+    parser.add_argument("--runs", nargs="+", help="these runs for every mutant instead of its own")
+    parser.add_argument("names", nargs="*", default=list(MUTANTS))
+    arguments = parser.parse_args()
+    out = arguments.out.resolve()
+    out.mkdir(parents=True, exist_ok=True)
+
+    # the unmutated copy runs every run that any mutant uses
+    chosen = {name: arguments.runs or MUTANTS[name][3] for name in arguments.names}
+    every_run = sorted({run_name for runs in chosen.values() for run_name in runs})
+    jobs = [("unmutated", None, every_run)] + [(name, MUTANTS[name], chosen[name]) for name in arguments.names]
+    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
+        results = list(pool.map(lambda job: run(*job, arguments.bench, out), jobs))
+
+    failed = 0
+    for (name, mutant, runs), (_, status, (failing, error)) in zip(jobs, results):
+        expected = "passes" if mutant is None else mutant[4]
+        if expected in ("passes", "equal"):
+            good = status == 0
+            outcome = "passes every run" if good else "fails"
+        else:
+            good = status != 0 and bool(failing)
+            outcome = f"caught by {','.join(failing)}: {error}" if good else "SURVIVED"
+            if status != 0 and not failing:
+                outcome = "did not run (no BENCH FAIL line; see bench.log)"
+        failed += not good
+        print(f"{'ok  ' if good else 'FAIL'} {name:<24} {','.join(runs):<16} {outcome}")
+    print(f"{len(jobs) - failed} passed, {failed} failed")
+    sys.exit(1 if failed else 0)
+
+
+if __name__ == "__main__":
+    main()
diff -ruN -x __pycache__ a/tb/mutants.rst b/tb/mutants.rst
--- a/tb/mutants.rst
+++ b/tb/mutants.rst
@@ -157,3 +157,96 @@
   behaviour than the partitions have, which keeps it sound. Without the cuts
   the PDR engine had not finished after seven minutes.
 * The clock gate model is the team's own description of the cell.
+
+Release 1.2 additions
+---------------------
+
+Release 1.2 adds the DELAY write hold-off to ``rgn_top_registers.sv`` and
+takes bits 0 and 1 of IDENT's revision from the other tie cell of their
+pairs (``REVISION_LAID`` and the select in ``rgn_tie_option.sv``). The
+mutants check of the sign-off command draws its own mutants over the whole
+level and may miss these few lines, so their mutants are also made by hand.
+``make release-1.2-mutants`` runs ``tb/mutants/release_1_2.py``, which makes
+each mutant in its own copy of the RTL under ``build/release_1_2/mutants``
+and runs the testbench runs that must catch it in four-state simulation. The
+target fails if a mutant survives or the unmutated copy fails a run.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 38 14 26
+
+   * - mutant
+     - change
+     - runs
+     - outcome
+   * - ``hold_off_dropped``
+     - ``!enable`` left out of ``delay_taken``, so every DELAY write is taken
+       (release 1.1's behaviour)
+     - ``delays``, ``bist``
+     - caught by both (STATUS right after a held write, DELAY read back, and
+       the outputs after the relock in ``bist``)
+   * - ``enable_not_inverted``
+     - ``enable`` in place of ``!enable``
+     - ``delays``, ``bist``
+     - caught by both
+   * - ``held_write_transfers``
+     - an ignored DELAY write still counts in ``config_written``
+     - ``delays``, ``bist``
+     - caught by both (STATUS.core_ready reads 0 right after the held write)
+   * - ``delay_transfer_dropped``
+     - ``config_written`` without its DELAY term
+     - ``delays``
+     - caught (STATUS.core_ready reads 1 right after a DELAY write taken
+       alone)
+   * - ``register_not_held``
+     - DELAY takes every write while the transfer still holds off
+     - ``delays``, ``bist``
+     - caught by both
+   * - ``revision_bit0``, ``revision_bit1``
+     - ``REVISION`` 0x0103 and 0x0100
+     - ``bist``, ``restart``
+     - caught by both (IDENT reads)
+   * - ``selection_inverted``
+     - the tie option takes the other cell where it should take the laid one,
+       and the reverse
+     - ``bist``, ``restart``
+     - caught by both (IDENT reads 0x5247_FEFD)
+   * - ``laid_cell_only``
+     - the tie option always takes the laid cell
+     - ``bist``, ``restart``
+     - caught by both (IDENT reads 0x5247_0101)
+   * - ``laid_bit0``, ``laid_bit1``
+     - ``REVISION_LAID`` 0x0100 and 0x0103
+     - ``bist``, ``restart``
+     - pass every run, as expected
+
+The two ``REVISION_LAID`` mutants are equal at every port. The tie option
+gives ``VALUE`` whatever ``LAID`` is, and ``LAID`` only chooses which cell of
+the pair is named ``u_tie``, so no testbench run can see them. The script
+requires them to pass. Which cell drives each bit is a property of the layout
+that release 1.2 changes in metal alone, not of the function.
+
+With every mutant's runs replaced by ``restart`` (``--runs restart``),
+``hold_off_dropped`` and ``delay_transfer_dropped`` survive and the script
+exits 1, which shows that it fails on a survivor.
+
+The sign-off command's checks of release 1.2
+(``signoff run signoff/rgn_top_1_2.toml --only design,bench,coverage,mutants``)
+give these figures with the release 1.2 cases:
+
+.. list-table::
+   :header-rows: 1
+
+   * - level
+     - mutants caught, all
+     - mutants caught, control
+     - lines covered
+     - branches covered
+   * - top
+     - 29 of 30
+     - 18 of 20
+     - 98.1% (1,354 of 1,380)
+     - 97.4% (672 of 690)
+
+Its three survivors are the same three as before, answered by the proofs
+above. None of its draws fell on the release 1.2 lines.
diff -ruN -x __pycache__ a/tb/rgn_tb.sv b/tb/rgn_tb.sv
--- a/tb/rgn_tb.sv
+++ b/tb/rgn_tb.sv
@@ -14,7 +14,7 @@
   localparam int NEVER = 32'h7fffffff;
   localparam int SLOT_PHASES = 5;
   localparam int INTERVAL_OFFSET = 3;
-  localparam logic [31:0] IDENT_VALUE = 32'h5247_0101;
+  localparam logic [31:0] IDENT_VALUE = 32'h5247_0102;
 
   // margins in core cycles around the crossings, which take a few cycles of either clock
   localparam int BIST_START_MARGIN = 16;
@@ -636,12 +636,29 @@
   int bist_start_cycles [$];
   int bist_done_cycles [$];
   int bist_worst = -1;
+  bit delay_held = 0;
+  int delay_held_cycle = 0;
+  logic [31:0] delay_held_value;
 
   function automatic void reset_shadow();
     shadow_control = 0;
     shadow_delay = 0;
     shadow_gain = 32'h0000_0e07;
     status_done = 0;
+    delay_held = 0;
+  endfunction
+
+  function automatic string register_name(input logic [15:0] address);
+    string names [8];
+    names = '{"CTRL", "DELAY", "GAIN", "BIST_START", "BIST_STATUS", "BIST_FAIL", "STATUS", "IDENT"};
+    return $sformatf("%s (%h)", names[address[4:2]], address);
+  endfunction
+
+  // a read that fails soon after a DELAY write that had to be ignored names that write
+  function automatic string held_note();
+    if (!delay_held || cycle - delay_held_cycle > IGNORED_AFTER) return "";
+    return $sformatf(", %0d cycles after a DELAY write of %h while CTRL enable was 1, which must be ignored",
+                     cycle - delay_held_cycle, delay_held_value);
   endfunction
 
   initial reset_shadow();
@@ -774,6 +791,43 @@
     #(1.0);
   endtask
 
+  // Two transfers back to back, the second's address phase in the first write's data phase.
+  // Both must be taken, so the case keeps them clear of fabric resets.
+  task automatic back_to_back(input logic [15:0] first_address, input logic [31:0] first_data,
+                              input bit second_write, input logic [15:0] second_address,
+                              input logic [31:0] second_data, output logic [31:0] read_data, output bit taken);
+    int resets_before;
+    ahb_hsel = 1;
+    ahb_htrans = 2'b10;
+    ahb_hready = 1;
+    ahb_hwrite = 1;
+    ahb_haddr = first_address;
+    ahb_hsize = $urandom;
+    @(posedge bus_clk);
+    resets_before = fabric_reset_count;
+    taken = fabric_rst_n === 1'b1 && $realtime - fabric_rise_time >= 2 * fabric_period;
+    #(1.0);
+    ahb_hwdata = first_data;
+    ahb_htrans = 2'b10;
+    ahb_hwrite = second_write;
+    ahb_haddr = second_address;
+    ahb_hsize = $urandom;
+    @(posedge bus_clk);
+    read_data_phase = !second_write;
+    if (taken && fabric_reset_count == resets_before) register_written(first_address, first_data);
+    #(1.0);
+    ahb_hwdata = second_write ? second_data : $urandom;
+    bus_idle(0);
+    @(negedge bus_clk);
+    read_data = ahb_hrdata;
+    @(posedge bus_clk);
+    read_data_phase = 0;
+    taken = taken && fabric_reset_count == resets_before;
+    if (taken && second_write) register_written(second_address, second_data);
+    if (taken && !second_write) register_read(second_address, read_data);
+    #(1.0);
+  endtask
+
   function automatic void register_written(input logic [15:0] address, input logic [31:0] data);
     case (address[4:2])
       3'd0: begin
@@ -781,7 +835,13 @@
         if (data[0]) control_on_cycles.push_back(cycle);
         else control_off_cycles.push_back(cycle);
       end
-      3'd1: shadow_delay = data & 32'h3ff;
+      3'd1: if (shadow_control[0]) begin
+        delay_held = 1;
+        delay_held_cycle = cycle;
+        delay_held_value = data & 32'h3ff;
+      end else begin
+        shadow_delay = data & 32'h3ff;
+      end
       3'd2: shadow_gain = data & 32'h1f1f;
       3'd3: if (data[0]) begin
         bist_pending = 1;
@@ -805,7 +865,7 @@
       3'd0: if (data[0] !== shadow_control[0])
         fail($sformatf("CTRL reads %h, written %h", data, shadow_control));
       3'd1: if (data[9:0] !== shadow_delay[9:0])
-        fail($sformatf("DELAY reads %h, written %h", data, shadow_delay));
+        fail($sformatf("DELAY reads %h, expected %h%s", data, shadow_delay, held_note()));
       3'd2: if ((data & 32'h1f1f) !== shadow_gain)
         fail($sformatf("GAIN reads %h, written %h", data, shadow_gain));
       3'd3: if (data[0] !== 1'b0)
@@ -876,8 +936,8 @@
           if (outcome == CUT)
             fail($sformatf("operation %0d: a fabric reset cuts the read of %h", operation_next, address));
           else if ((data & mask) !== (value & mask))
-            fail($sformatf("operation %0d: %h reads %h, expected %h under mask %h",
-                           operation_next, address, data, value, mask));
+            fail($sformatf("operation %0d: %s reads %h, expected %h under mask %h%s",
+                           operation_next, register_name(address), data, value, mask, held_note()));
         end
         2: begin
           int polls;
@@ -887,8 +947,30 @@
             polls++;
           end while ((outcome != TAKEN || (data & mask) !== (value & mask)) && polls < POLL_LIMIT);
           if (outcome != TAKEN || (data & mask) !== (value & mask))
-            fail($sformatf("operation %0d: %h still reads %h after %0d reads, waiting for %h under mask %h",
-                           operation_next, address, data, polls, value, mask));
+            fail($sformatf("operation %0d: %s still reads %h after %0d reads, waiting for %h under mask %h",
+                           operation_next, register_name(address), data, polls, value, mask));
+        end
+
+        // a write whose data phase holds the next operation's address phase
+        3: begin
+          logic [127:0] second;
+          int second_kind;
+          bit taken;
+          second = operations[operation_next + 1];
+          second_kind = second[95:92];
+          if (operation_next + 1 >= operation_count || second_kind > 1) begin
+            fail($sformatf("operation %0d is a back-to-back write without a single transfer behind it",
+                           operation_next));
+          end else begin
+            back_to_back(address, value, second_kind == 0, second[79:64], second[31:0], data, taken);
+            operation_next++;
+            if (!taken)
+              fail($sformatf("operations %0d and %0d: a fabric reset meets the back-to-back transfers",
+                             operation_next - 1, operation_next));
+            else if (second_kind == 1 && (data & second[63:32]) !== (second[31:0] & second[63:32]))
+              fail($sformatf("operation %0d: %s reads %h right behind a write, expected %h under mask %h",
+                             operation_next, register_name(second[79:64]), data, second[31:0], second[63:32]));
+          end
         end
         default: fail($sformatf("operation %0d has kind %0d", operation_next, kind));
       endcase
