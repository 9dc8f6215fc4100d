diff -ruN -x vectors -x build a/model/cse_model.py b/model/cse_model.py
--- a/model/cse_model.py	2026-12-28 03:18:52.729711637 +0000
+++ b/model/cse_model.py	2026-12-28 03:20:28.967972724 +0000
@@ -55,6 +55,8 @@
 IRQ_FLUSH_DONE = 1 << 8
 IRQ_DROP = 1 << 9
 
+ERROR_COUNT_MAX = 0xFFFF
+
 
 # aes-256 (fips-197)
 
@@ -498,6 +500,7 @@
         self.pending_tags = {}
         self.load = [0] * 64
         self.peak_set_load = 0
+        self.error_count = 0
 
     # commands
 
@@ -552,6 +555,16 @@
         self.irq_status |= IRQ_FLUSH_DONE
         return OKAY
 
+    def clear_error_count(self):
+        """COMMAND operation 5: always accepted, the index is ignored."""
+        self.error_count = 0
+        return OKAY
+
+    def count_returns(self, err, times=1):
+        """ERROR_COUNT after times returns with this beat 3 error, saturating."""
+        if err:
+            self.error_count = min(self.error_count + times, ERROR_COUNT_MAX)
+
     def root_read(self, ctx):
         """ROOT_LO/HI read: the root, or ERROR unless the context is flushed."""
         if not self.flushed[ctx]:
@@ -596,7 +609,12 @@
         return SaveResult(ct_beats, tag, counter)
 
     def restore(self, ctx, line_addr):
-        """Restore a line: (four plaintext beats, beat 3 error)."""
+        """Restore a line: (four plaintext beats, beat 3 error), counted in ERROR_COUNT when the error is set."""
+        beats, err = self._restore(ctx, line_addr)
+        self.count_returns(err)
+        return beats, err
+
+    def _restore(self, ctx, line_addr):
         line_addr &= ADDRESS_MASK
         zeros = [0, 0, 0, 0]
         if not self._admitted(ctx, line_addr):
diff -ruN -x vectors -x build a/tb/nilgai_cse_tb.sv b/tb/nilgai_cse_tb.sv
--- a/tb/nilgai_cse_tb.sv	2026-12-28 03:18:52.723206029 +0000
+++ b/tb/nilgai_cse_tb.sv	2026-12-28 03:30:07.679402614 +0000
@@ -6,6 +6,7 @@
   localparam int READ_SLOTS = 128;
   localparam int SYNC_LIMIT = 400000;
   localparam int AHB_LIMIT = 4000;
+  localparam int COUNT_MAX = 65535;
 
   // vector operations, as written by tests/gen_vectors.py
   localparam logic [7:0] OP_END = 8'h00;
@@ -32,6 +33,8 @@
   localparam logic [7:0] OP_NOTE = 8'h15;
   localparam logic [7:0] OP_RACE = 8'h16;
   localparam logic [7:0] OP_AWAIT_HOLD = 8'h17;
+  localparam logic [7:0] OP_RESTORE_REPEAT = 8'h18;
+  localparam logic [7:0] OP_COUNT_RACE = 8'h19;
 
   // knobs of OP_SET
   localparam int KNOB_LATENCY = 1;
@@ -226,6 +229,16 @@
   bit rr_open;
   int rr_id_open;
   int rr_next_beat;
+  bit rr_hold_last;
+  longint rr_release_cycle;
+
+  // error count bounds and count races
+  int count_low;
+  int count_high;
+  longint count_events;
+  realtime clk_rise_ns;
+  realtime count_phase_ns;
+  int count_edge;
 
   // frame-buffer partition: memory, expectations, write receiver
   logic [127:0] fb_mem [logic [37:0]];
@@ -366,6 +379,7 @@
     bit found;
 
     cycle = cycle + 1;
+    clk_rise_ns = $realtime;
 
     // reset windows
     if (!rst_n) begin
@@ -406,6 +420,8 @@
         exp_data_pending[c] = 0;
       tag_ok.delete();
       rd_beat_cycle.delete();
+      count_low = 0;
+      count_high = 0;
     end
     in_window = reset_seen && ((!rst_n && low_edges >= 6) || (rst_n && high_edges <= 2));
     sw_take = judge && l2_sw_valid && l2_sw_ready;
@@ -589,6 +605,13 @@
         rq_active[id] = 1'b0;
         rq_pending[op_ctx(op)] = rq_pending[op_ctx(op)] - 1;
         rr_open = 1'b0;
+        if (l2_rr_err) begin
+          count_events = count_events + 1;
+          if (count_low < COUNT_MAX)
+            count_low = count_low + 1;
+          if (count_high < COUNT_MAX)
+            count_high = count_high + 1;
+        end
         if (phase_code != 0) begin
           phase_restores = phase_restores + 1;
           phase_last_return = cycle;
@@ -599,7 +622,10 @@
       if (l2_rr_beat == 2'd3)
         rr_next_beat = 0;
     end
-    l2_rr_ready <= chance(rr_ready_pct);
+    if (rr_hold_last && rr_open && rr_next_beat == 3)
+      l2_rr_ready <= cycle >= rr_release_cycle;
+    else
+      l2_rr_ready <= chance(rr_ready_pct);
 
     // frame-buffer writes
     if (wr_take) begin
@@ -899,7 +925,7 @@
     logic [31:0] rdata;
     bit err;
     bit aborted;
-    ahb_xfer(write, addr, size, data, rdata, err, aborted);
+    ahb_counted(write, addr, size, data, rdata, err, aborted);
     if (aborted)
       fail($sformatf("AHB transfer at %h aborted by a fabric reset", addr));
     if (resp != 2 && err != resp[0])
@@ -945,6 +971,102 @@
     end
   endtask
 
+  // a clear lands in an unknown cycle of its transfer, so after it only the returns during the transfer bound the
+  // count
+  task automatic ahb_counted(input bit write, input logic [11:0] addr, input logic [2:0] size,
+                             input logic [31:0] wdata, output logic [31:0] rdata, output bit err, output bit aborted);
+    int low;
+    longint events;
+    low = count_low;
+    events = count_events;
+    ahb_xfer(write, addr, size, wdata, rdata, err, aborted);
+    if (aborted || err)
+      return;
+    if (write && addr == 12'h010 && wdata[6:4] == 3'd5) begin
+      count_low = 0;
+      count_high = count_events - events > COUNT_MAX ? COUNT_MAX : int'(count_events - events);
+    end
+    if (!write && addr == 12'h0C0 && (rdata[31:16] != 0 || int'(rdata) < low || int'(rdata) > count_high))
+      fail($sformatf("ERROR_COUNT reads %h, while l2_rr gave it %0d to %0d since the last core reset or clear",
+                     rdata, low, count_high));
+  endtask
+
+  // every access of a count race starts at one phase of hclk to clk, taken once and away from the clk edges, so that
+  // it reaches the core the same number of clk cycles after its start
+  task automatic count_align();
+    realtime phase;
+    longint start;
+    start = cycle;
+    forever begin
+      @(negedge hclk);
+      phase = $realtime - clk_rise_ns;
+      if (count_phase_ns < 0.0 && phase > 0.3 * clk_period_ns && phase < 0.7 * clk_period_ns)
+        count_phase_ns = phase;
+      if (hresetn && h_high_edges >= 3 && count_phase_ns >= 0.0 && phase > count_phase_ns - 0.0005 &&
+          phase < count_phase_ns + 0.0005)
+        break;
+      if (cycle - start > 20000)
+        fail($sformatf("no hclk edge at %.4f ns after a clk edge within 20000 cycles", count_phase_ns));
+    end
+  endtask
+
+  // an errored beat 3 held on l2_rr and let go offset cycles after the aligned edge, with a read of ERROR_COUNT or
+  // a clear started at the next hclk edge
+  task automatic count_race(input bit clear, input bit first, input int offset, input int count);
+    logic [31:0] rdata;
+    bit err;
+    bit aborted;
+    longint start;
+
+    rr_hold_last = 1'b1;
+    rr_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
+    start = cycle;
+    do begin
+      @(negedge clk);
+      if (cycle - start > 4000)
+        fail("no restore return reached beat 3 to be held");
+    end while (!(rr_open && rr_next_beat == 3 && l2_rr_valid));
+    if (l2_rr_beat != 2'd3 || !l2_rr_err)
+      fail($sformatf("the held restore return shows beat %0d with err %0d", l2_rr_beat, l2_rr_err));
+
+    count_align();
+    rr_release_cycle = longint'(cycle) + 1 + offset;
+    ahb_counted(clear, clear ? 12'h010 : 12'h0C0, 3'd2, 32'h50, rdata, err, aborted);
+    if (err || aborted)
+      fail($sformatf("%s at offset %0d ended with ERROR", clear ? "clear" : "ERROR_COUNT read", offset));
+    start = cycle;
+    while (rr_open) begin
+      @(posedge clk);
+      if (cycle - start > 4000)
+        fail("the held beat 3 was never transferred");
+    end
+    rr_hold_last = 1'b0;
+
+    if (!clear) begin
+      if (first)
+        count_edge = -1;
+      if (int'(rdata) != count && int'(rdata) != count + 1)
+        fail($sformatf("ERROR_COUNT read at offset %0d gives %0d, expected %0d or %0d", offset, rdata, count,
+                       count + 1));
+      if (int'(rdata) == count + 1 && count_edge >= 0)
+        fail($sformatf("ERROR_COUNT read at offset %0d includes the return, which the read at offset %0d missed",
+                       offset, count_edge));
+      if (int'(rdata) == count && first)
+        fail($sformatf("ERROR_COUNT read at offset %0d, the first of its sweep, already misses the return", offset));
+      if (int'(rdata) == count && count_edge < 0) begin
+        count_edge = offset;
+        $display("ERROR_COUNT read misses a return let go at offset %0d or later", offset);
+      end
+    end else begin
+      if (count_edge < 0)
+        fail("no ERROR_COUNT read sweep found the offset of the clear's own cycle");
+      ahb_counted(1'b0, 12'h0C0, 3'd2, '0, rdata, err, aborted);
+      if (err || aborted || rdata != (offset >= count_edge ? 1 : 0))
+        fail($sformatf("ERROR_COUNT reads %0d after a clear at offset %0d, expected %0d (the read misses from %0d)",
+                       rdata, offset, offset >= count_edge ? 1 : 0, count_edge));
+    end
+  endtask
+
   // resets at the specification's minimum length, from a random phase
   task automatic pulse_reset(input int which);
     #(($urandom % 1000) * 0.001);
@@ -1132,6 +1254,14 @@
     rr_open = 1'b0;
     rr_id_open = 0;
     rr_next_beat = 0;
+    rr_hold_last = 1'b0;
+    rr_release_cycle = 0;
+    count_low = 0;
+    count_high = 0;
+    count_events = 0;
+    clk_rise_ns = 0.0;
+    count_phase_ns = -1.0;
+    count_edge = -1;
     wr_open = 1'b0;
     wr_next_beat = 0;
     wr_space = '0;
@@ -1219,6 +1349,16 @@
           rq_pending[h[114:112]] = rq_pending[h[114:112]] + 1;
           pc = pc + 5;
         end
+        OP_RESTORE_REPEAT: begin
+          repeat (int'(h[63:40]))
+            rq_q.push_back(pc);
+          rq_pending[h[114:112]] = rq_pending[h[114:112]] + int'(h[63:40]);
+          pc = pc + 5;
+        end
+        OP_COUNT_RACE: begin
+          count_race(h[112], h[113], int'(h[111:96]), int'(h[95:64]));
+          pc = pc + 1;
+        end
         OP_RACE: begin
           rq_q.push_back(pc);
           rq_pending[h[114:112]] = rq_pending[h[114:112]] + 1;
diff -ruN -x vectors -x build a/tests/cases/core_reset.case b/tests/cases/core_reset.case
--- a/tests/cases/core_reset.case	2026-12-28 03:18:52.723530296 +0000
+++ b/tests/cases/core_reset.case	2026-12-28 03:25:11.196930579 +0000
@@ -3,16 +3,27 @@
 flush 0
 rootread 0
 
-# a core reset with reads outstanding, traffic in the first cycle after it
+# errored restores of a context that is not enabled, counted up to the reset below
+restore 3 0 count=40
+sync
+read 0x0C0
+
+# a core reset with reads outstanding and errored returns on their way, traffic and an ERROR_COUNT read in the
+# first cycle after it
 set latency 1500
-restore 0 0 count=48
+together
+  restore 0 0 count=48
+  restore 3 0 count=48
+end
 reset core when=reads count=4
 restore 0 0
 save 0 0
+read 0x0C0 resp=any mask=0
 read 0x000 resp=any
 set latency 30
 wait 40
 read 0x000
+read 0x0C0 mask=0
 status
 
 # the old key and root again, while returns of the old generation arrive
diff -ruN -x vectors -x build a/tests/cases/fabric_reset.case b/tests/cases/fabric_reset.case
--- a/tests/cases/fabric_reset.case	2026-12-28 03:18:52.723629782 +0000
+++ b/tests/cases/fabric_reset.case	2026-12-28 03:25:11.197443359 +0000
@@ -3,17 +3,23 @@
 save 1 0 count=64
 flush 1
 rootread 1
+restore 2 0 count=30
+sync
+read 0x0C0
 
-# a fabric reset alone during traffic, a register read in the first cycle after it
+# a fabric reset alone during traffic with errored returns, register reads in the first cycle after it
 together
   save 0 0 count=128
   restore 1 0 count=64
+  restore 2 0 count=64
 end
 reset fabric
+read 0x0C0 mask=0
 read 0x000
 read 0x0A0
 read 0x0A4
 sync
+read 0x0C0
 flush 0
 rootread 0
 
diff -ruN -x vectors -x build a/tests/cases/registers.case b/tests/cases/registers.case
--- a/tests/cases/registers.case	2026-12-28 03:18:52.724199539 +0000
+++ b/tests/cases/registers.case	2026-12-28 03:30:29.961876258 +0000
@@ -14,6 +14,7 @@
 write 0x004 0x0 resp=error
 write 0x060 0x0 resp=error
 write 0x0A0 0x0 resp=error
+write 0x0C0 0x0 resp=error
 read 0x014 resp=error
 read 0x0F0 resp=error
 read 0xFFC resp=error
@@ -31,6 +32,84 @@
 status
 irq
 
+# errored restores of a context that is not enabled are counted, and neither a write to ERROR_COUNT nor a refused
+# command changes the count
+read 0x0C0
+restore 7 0 count=3
+restore 7 9
+sync
+read 0x0C0
+write 0x0C0 0xFFFFFFFF resp=error
+read 0x0C0
+command 0 0 expect=error
+command 6 1 expect=error
+command 7 2 expect=error
+read 0x0C0
+command 5 7 expect=okay
+read 0x0C0
+
+# the clear is accepted with every index, and with the reserved bits set
+restore 7 0
+sync
+command 5 0 expect=okay
+read 0x0C0
+restore 7 1
+sync
+command 5 1 expect=okay
+read 0x0C0
+restore 7 2
+sync
+command 5 2 expect=okay
+read 0x0C0
+restore 7 3
+sync
+command 5 3 expect=okay
+read 0x0C0
+restore 7 4
+sync
+command 5 4 expect=okay
+read 0x0C0
+restore 7 5
+sync
+command 5 5 expect=okay
+read 0x0C0
+restore 7 6
+sync
+command 5 6 expect=okay
+read 0x0C0
+restore 7 7
+sync
+command 5 7 expect=okay
+read 0x0C0
+restore 7 0 count=2
+sync
+write 0x010 0xFFFFFFDF
+read 0x0C0
+
+# the clear in the cycle of a counted return: the read sweep finds the first offset whose return the read misses,
+# and from that offset on the clear must keep the return
+countsweep read 7 0 first=0 last=24
+countsweep clear 7 0 first=0 last=24
+sync
+command 5 0 expect=okay
+read 0x0C0
+
+# saturation at 65,535, refused restores arriving at one line every five cycles
+restore 7 0 repeat=65534
+sync
+read 0x0C0
+restore 7 1
+sync
+read 0x0C0
+restore 7 2 count=3
+sync
+read 0x0C0
+command 5 3 expect=okay
+read 0x0C0
+restore 7 2
+sync
+read 0x0C0
+
 # a context on each key slot
 setup 0 slot=0 key=11 region=0x200
 setup 1 slot=1 key=12 region=0x201
@@ -70,6 +149,7 @@
 restore 0 3 region=0x7FF
 restore 0 3
 irq
+read 0x0C0
 irqclear 0x200
 flush 0
 
diff -ruN -x vectors -x build a/tests/cases/reset_sweep.case b/tests/cases/reset_sweep.case
--- a/tests/cases/reset_sweep.case	2026-12-28 03:18:52.724301901 +0000
+++ b/tests/cases/reset_sweep.case	2026-12-28 03:25:11.197927505 +0000
@@ -9,15 +9,20 @@
 # both resets together, swept over a register read
 sweep both read 0x000 first=0 last=30 step=3
 
-# both resets together in mid-traffic, and an access in the first cycle after
+# both resets together in mid-traffic with errored returns, and accesses in the first cycle after
 setup 1 slot=1 key=92 region=0xA01
+restore 4 0 count=20
+sync
+read 0x0C0
 together
   save 1 0 count=64
   restore 1 0 count=32
+  restore 4 0 count=32
 end
 reset both
 restore 1 0
 save 1 0
+read 0x0C0 mask=0
 read 0x000
 setup 2 slot=0 key=93 region=0xA02
 save 2 0 count=32
diff -ruN -x vectors -x build a/tests/cases/tamper.case b/tests/cases/tamper.case
--- a/tests/cases/tamper.case	2026-12-28 03:18:52.724456450 +0000
+++ b/tests/cases/tamper.case	2026-12-28 03:30:29.961358238 +0000
@@ -12,19 +12,29 @@
 rootread 1
 irqclear 0x3FF
 irqenable 0xFF
+read 0x0C0
 
-# tampered ciphertext and tampered MAC line
+# tampered ciphertext and tampered MAC line, counted in ERROR_COUNT beside clean restores that are not
 tamper data 0 5 beat=2 bit=17
 tamper mac 0 12 beat=2 bit=3
 restore 0 5
 restore 0 12
 restore 0 13
 restore 0 4
+sync
+read 0x0C0
+restore 0 0 count=4
+restore 0 5
+sync
+read 0x0C0
 
 # counters of zero: a subtree never written, and a line never saved in a written leaf
 restore 0 100
 restore 2 1
 irq
+read 0x0C0
+command 5 0 expect=okay
+read 0x0C0
 
 # a leaf fails during a save stream while two other contexts keep running
 tamper node 0 3 level=0 beat=1 bit=7
@@ -53,6 +63,7 @@
 sync
 irq
 status
+read 0x0C0
 
 # a root commit ends the failed state, with saves of the context still arriving
 together
@@ -66,6 +77,7 @@
 restore 0 24
 waitfail 0
 sync
+read 0x0C0
 
 # a level-1 node fails on a restore
 flush 1
@@ -80,6 +92,7 @@
 sync
 irq
 status
+read 0x0C0
 flush 2
 restore 2 300 count=8
 irq
@@ -110,4 +123,6 @@
 sync
 restore 2 308
 restore 2 309
+sync
+read 0x0C0
 irq mask=0xFF
diff -ruN -x vectors -x build a/tests/gen_vectors.py b/tests/gen_vectors.py
--- a/tests/gen_vectors.py	2026-12-28 03:18:52.724832644 +0000
+++ b/tests/gen_vectors.py	2026-12-28 03:30:10.502390433 +0000
@@ -24,7 +24,7 @@
     "SYNC": 0x06, "WAIT": 0x07, "SET": 0x08, "TAMPER": 0x09, "RESET": 0x0A, "RESET_AHB": 0x0B,
     "MEMCHECK": 0x0C, "EXPECT_NODE": 0x0D, "ALLOW_NODE": 0x0E, "PHASE": 0x0F, "IRQ_WAIT": 0x10,
     "AWAIT_WRITE": 0x11, "CHECK_NODES": 0x12, "AHB_PAIR": 0x13, "AHB_IDLE": 0x14, "NOTE": 0x15,
-    "RACE": 0x16, "AWAIT_HOLD": 0x17,
+    "RACE": 0x16, "AWAIT_HOLD": 0x17, "RESTORE_REPEAT": 0x18, "COUNT_RACE": 0x19,
 }
 
 KNOB = {"latency": 1, "order": 2, "rr_ready": 3, "wr_ready": 4, "rq_ready": 5, "rd_gap": 6, "sw_gap": 7,
@@ -32,7 +32,7 @@
 
 REG = {
     "ID": 0x000, "CTX_STATUS": 0x004, "IRQ_STATUS": 0x008, "IRQ_ENABLE": 0x00C, "COMMAND": 0x010,
-    "CTX_SHADOW": 0x048, "ROOT_SHADOW_LO": 0x050, "ROOT_SHADOW_HI": 0x054,
+    "CTX_SHADOW": 0x048, "ROOT_SHADOW_LO": 0x050, "ROOT_SHADOW_HI": 0x054, "ERROR_COUNT": 0x0C0,
 }
 ID_VALUE = 0x43534501
 RESP = {"okay": 0, "error": 1, "any": 2}
@@ -40,6 +40,7 @@
 TRIGGERS = {"now": 0, "wr2": 1, "sw2": 2, "reads": 3}
 PHASES = {"save": 1, "restore": 2, "concurrent": 3, "end": 4, "report": 5}
 SPACES = {"data": 0, "mac": 1, "node": 2}
+COUNT_ACCESSES = {"read": 0, "clear": 1}
 MASK32 = 0xFFFFFFFF
 
 
@@ -70,6 +71,8 @@
         self.shadow = {}
         self.save_number = 0
         self.rng = random.Random(f"{name}-data")
+        self.count_known = True
+        self.restores_since_sync = 0
 
     # vector words
 
@@ -94,9 +97,17 @@
             region = self.engine.region[ctx]
         return m.line_address(region, index)
 
-    def reg_value(self, offset):
+    def reg_value(self, offset, exact=True):
         """Expected read data and response of a register, from the model state."""
         engine = self.engine
+        if offset == REG["ERROR_COUNT"]:
+            if exact and self.restores_since_sync:
+                raise CaseError("restores may still be returning; sync before reading ERROR_COUNT, or read it "
+                                "with mask=0")
+            if exact and not self.count_known:
+                raise CaseError("ERROR_COUNT depends on the timing of an earlier race, reset or clear; clear it "
+                                "after a sync, or read it with mask=0")
+            return engine.error_count, 0
         if offset == REG["ID"]:
             return ID_VALUE, 0
         if offset == REG["CTX_STATUS"]:
@@ -131,10 +142,13 @@
                 self.shadow[offset] = value & MASK32
             elif offset == REG["ROOT_SHADOW_HI"]:
                 self.shadow[offset] = value & 0xFFFFFF
+            elif offset == REG["COMMAND"] and (value >> 4) & 7 == 5:
+                self.engine.clear_error_count()
+                self.count_known = self.restores_since_sync == 0
 
     def read(self, offset, mask=MASK32, resp=None, size=2, value=None):
         if value is None:
-            value, model_resp = self.reg_value(offset)
+            value, model_resp = self.reg_value(offset, exact=mask != 0)
         else:
             model_resp = 0
         if resp is None:
@@ -149,6 +163,8 @@
 
     def sync(self, mask=0xFF):
         self.header("SYNC", a=mask)
+        if mask == 0xFF:
+            self.restores_since_sync = 0
 
     def checked(self, result, expect, what):
         if expect is not None and result != RESP[expect]:
@@ -239,16 +255,22 @@
                     self.header("ALLOW_NODE", d=name)
         return position
 
-    def one_restore(self, ctx, index, delay=0, region=None, after=False):
+    def one_restore(self, ctx, index, delay=0, region=None, after=False, repeat=1):
         addr = self.address(ctx, index, region)
         wait = self.last_save.get(addr, -1) + 1
         if after:
             wait = max(wait, self.saves)
         beats, err = self.engine.restore(ctx, addr)
-        self.last_restore[addr] = self.restores
-        self.restores += 1
-        self.header("RESTORE", a=ctx, b=(err << 15) | (delay & 0x7FFF), c=wait, d=addr)
+        self.last_restore[addr] = self.restores + repeat - 1
+        self.restores += repeat
+        self.restores_since_sync += repeat
+        if repeat == 1:
+            self.header("RESTORE", a=ctx, b=(err << 15) | (delay & 0x7FFF), c=wait, d=addr)
+        else:
+            self.engine.count_returns(err, repeat - 1)
+            self.header("RESTORE_REPEAT", a=ctx, b=(err << 15) | (delay & 0x7FFF), c=wait, d=(repeat << 40) | addr)
         self.payload(beats)
+        return err
 
     def lines(self, first, count, step):
         return [number(first) + i * number(step) for i in range(number(count))]
@@ -261,10 +283,14 @@
         return [lambda i=i: self.one_save(ctx, i, region, after == "1", optional == "1")
                 for i in self.lines(index, count, step)]
 
-    def ops_restore(self, ctx, index, count="1", step="1", delay="0", region=None, after="0"):
+    def ops_restore(self, ctx, index, count="1", step="1", delay="0", region=None, after="0", repeat="1"):
+        """Restores of consecutive lines; repeat=N restores each line N times in a row in one vector operation,
+        which suits lines whose outcome no restore changes."""
         ctx = number(ctx)
         region = None if region is None else number(region)
-        return [lambda i=i: self.one_restore(ctx, i, number(delay), region, after == "1")
+        if number(repeat) not in range(1, 1 << 24):
+            raise CaseError("repeat must be 1 to 2^24-1")
+        return [lambda i=i: self.one_restore(ctx, i, number(delay), region, after == "1", number(repeat))
                 for i in self.lines(index, count, step)]
 
     def ops_mix(self, seed, count, contexts, lines, saves="50", base="0"):
@@ -331,14 +357,20 @@
         if offset not in range(-3, 2):
             raise CaseError("race offset must be -3 to 1")
         addr = self.address(ctx, index)
+        count = self.engine.error_count
         old_beats, old_err = self.engine.restore(ctx, addr)
         number_of_save = self.saves
         position = self.one_save(ctx, index, after=after == "1")
         if position is None:
             raise CaseError("the save of a race must not be dropped")
         new_beats, new_err = self.engine.restore(ctx, addr)
+        self.engine.error_count = count
+        self.engine.count_returns(old_err)
+        if old_err != new_err:
+            self.count_known = False
         self.last_restore[addr] = self.restores
         self.restores += 1
+        self.restores_since_sync += 1
         self.header("RACE", a=ctx, b=(old_err << 15) | (new_err << 14) | (offset + 3), c=number_of_save,
                     d=(position << 40) | addr)
         self.payload(old_beats)
@@ -388,8 +420,34 @@
             self.memchecks(ctx, strict=True)
 
     def cmd_command(self, operation, index, expect):
-        self.header("AHB_WRITE", a=RESP[expect], b=2, c=(number(operation) << 4) | number(index),
-                    d=REG["COMMAND"])
+        operation = number(operation)
+        if operation == 5:
+            self.checked(m.OKAY, expect, "clear ERROR_COUNT")
+        elif operation in (0, 6, 7):
+            self.checked(m.ERROR, expect, f"operation {operation}")
+        self.write(REG["COMMAND"], (operation << 4) | number(index), resp=expect)
+
+    def cmd_countsweep(self, access, ctx, index, first="0", last="24", step="1"):
+        """An errored restore's beat 3 held on l2_rr and let go at each cycle offset from a fixed point, at which an
+        ERROR_COUNT read or a clear starts. The bench finds the first offset at which the read misses the return and
+        expects the clear to keep the return from that offset on."""
+        ctx = number(ctx)
+        index = number(index)
+        for offset in range(number(first), number(last) + 1, number(step)):
+            self.sync()
+            if access == "read":
+                count, _ = self.reg_value(REG["ERROR_COUNT"])
+                if count >= m.ERROR_COUNT_MAX:
+                    raise CaseError("a read sweep needs ERROR_COUNT below its maximum")
+            else:
+                count = 0
+            if not self.one_restore(ctx, index):
+                raise CaseError("the restore of a count sweep must return with the error set")
+            self.header("COUNT_RACE", a=COUNT_ACCESSES[access] | (int(offset == number(first)) << 1), b=offset,
+                        c=count)
+            if access == "clear":
+                self.engine.clear_error_count()
+                self.count_known = False
 
     def cmd_rootread(self, ctx, value="check"):
         ctx = number(ctx)
@@ -464,6 +522,7 @@
         self.header("RESET", a=RESETS[which], b=TRIGGERS[when], c=number(count))
         if which in ("core", "both"):
             self.engine.core_reset()
+            self.count_known = self.restores_since_sync == 0
             self.fresh_writes = set()
             self.allowed_nodes = set()
             self.shadow = {}
@@ -477,6 +536,7 @@
         self.header("RESET_AHB", a=RESETS[which], b=(int(write) << 15) | number(offset), c=data, d=reg)
         if which in ("core", "both"):
             self.engine.core_reset()
+            self.count_known = self.restores_since_sync == 0
             self.fresh_writes = set()
             self.allowed_nodes = set()
             self.shadow = {}
