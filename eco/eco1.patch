diff --git a/model/prs_model.py b/model/prs_model.py
index 921adf7..d3e0e82 100644
--- a/model/prs_model.py
+++ b/model/prs_model.py
@@ -18,6 +18,9 @@ IRQ_MISS = 1 << 2
 IRQ_RESULT = 1 << 3
 IRQ_ABANDON = 1 << 4
 
+# INFO.REVISION: 0 in releases 1.0 and 1.0.1, 1 from ECO 1 on
+REVISION = 1
+
 INFO = 0x000
 CONTROL = 0x004
 DOORBELL = 0x008
@@ -503,7 +506,8 @@ class Block:
     doorbell for the slot a context already holds leaves that context as it
     is; several open contexts that match one tag give the lowest-numbered;
     an abandoned symbol still counts as accepted for the in-order rule;
-    IRQ_STATUS.RESULT is set when a word enters the queue.
+    IRQ_STATUS.RESULT is set when a word with MISSED clear enters the queue
+    (revision 1; a MISSED word sets only MISS, when step 1 closes the context).
 
     Timing enters in two places only, as arguments that the caller takes
     from the block's cycles: the number of candidates that an evaluation
@@ -652,7 +656,7 @@ class Block:
         if location is not None:
             return entry_words(self.entries[location[0]])[location[1]], OKAY
         axi_registers = {
-            INFO: 0x5052 << 16 | NUM_CONTEXTS << 8 | self.num_entries,
+            INFO: 0x5052 << 16 | REVISION << 12 | NUM_CONTEXTS << 8 | self.num_entries,
             CONTROL: self.numerology,
             DOORBELL: self.doorbell_slot,
             IRQ_ENABLE: self.irq_enable,
@@ -796,7 +800,8 @@ class Block:
         else:
             return
         self._results.append(word)
-        self.irq_status |= IRQ_RESULT
+        if ctx.state != "missed":
+            self.irq_status |= IRQ_RESULT
         ctx.clear()
 
     # RE INTAKE
diff --git a/model/test_model.py b/model/test_model.py
index e0c0391..449583b 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -398,7 +398,7 @@ def open_contexts(block):
 @check
 def registers():
     block = pm.Block(16)
-    expect(block.read(pm.INFO) == (0x50520810, pm.OKAY), "INFO")
+    expect(block.read(pm.INFO) == (0x50521810, pm.OKAY), "INFO, REVISION 1")
     expect(pm.Block(24).read(pm.INFO)[0] & 0xFF == 24, "INFO.NUM_ENTRIES")
     expect(block.read(0x030) == (0, pm.SLVERR) and block.write(0x030, 1) == pm.SLVERR, "unlisted address")
     expect(block.write(pm.ENTRY_BASE + 16 * 16, 1) == pm.SLVERR, "entry 16 does not exist")
@@ -572,6 +572,7 @@ def sched_deadline_wrap():
     results = fields_of(block)
     expect(len(results) == 1 and results[0]["missed"] and results[0]["start_slot"] == 10238, "missed result")
     expect(results[0]["peak_power"] == 0 and block.results()[0] & 0xFFFFFFFF == 0, "missed result has zero peak fields")
+    expect(not block.read(pm.IRQ_STATUS)[0] & pm.IRQ_RESULT, "a MISSED word sets no IRQ_STATUS.RESULT (revision 1)")
     expect(block.read(pm.MISS_COUNT) == (1, pm.OKAY), "MISS_COUNT reads back")
 
     block = pm.Block()
@@ -690,7 +691,7 @@ def sched_axi_reset_stops_evaluation():
 
     block = stopped_evaluation(0)
     expect(block.miss_count == 1 and fields_of(block)[0]["missed"], "step 1 completes: the passed deadline is missed")
-    expect(block.irq_status == pm.IRQ_MISS | pm.IRQ_RESULT, "no EVAL_DONE and no DROP")
+    expect(block.irq_status == pm.IRQ_MISS, "no EVAL_DONE, no DROP, and no RESULT for the MISSED word")
     expect(block.drop_count[:5] == [0] * 5 and len(open_contexts(block)) == 1, "nothing allocated or dropped")
     expect(open_contexts(block)[0].slot == 9 and open_contexts(block)[0].repetition == 0, "nothing moved")
 
@@ -931,6 +932,9 @@ MUTANTS = [
     ("skipped symbol not partial", "        if symbol != expected:\n            ctx.partial = True", "        if False:\n            ctx.partial = True"),
     ("tag slot bits", "and ctx.slot & 0x3F == slot6", "and ctx.slot & 0x7F == slot6"),
     ("missed flag lost", "True, True, ctx.s0)", "True, False, ctx.s0)"),
+    ("revision 0", "REVISION = 1", "REVISION = 0"),
+    ("missed word sets RESULT", 'if ctx.state != "missed":\n            self.irq_status |= IRQ_RESULT', 'if True:\n            self.irq_status |= IRQ_RESULT'),
+    ("no RESULT at all", 'if ctx.state != "missed":\n            self.irq_status |= IRQ_RESULT', 'if False:\n            self.irq_status |= IRQ_RESULT'),
     ("missed reports at once", "        if ctx.in_flight:\n            return\n        if ctx.state == \"missed\":", "        if ctx.in_flight and ctx.state != \"missed\":\n            return\n        if ctx.state == \"missed\":"),
     ("move keeps symbols", "        ctx.slot = n\n        ctx.last_symbol = None", "        ctx.slot = n"),
     ("accumulator skips first write", "    if acc is None:\n        return list(powers)", "    if acc is None:\n        acc = [1] * len(powers)"),
diff --git a/rtl/prs_axil_regs.sv b/rtl/prs_axil_regs.sv
index b0cb005..1bb4fc9 100644
--- a/rtl/prs_axil_regs.sv
+++ b/rtl/prs_axil_regs.sv
@@ -56,6 +56,8 @@ module prs_axil_regs #(
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
+  // INFO.REVISION: 0 in releases 1.0 and 1.0.1, 1 from ECO 1 on
+  localparam logic [3:0] REVISION    = 4'd1;
 
   // ADDRESS DECODE
   typedef enum logic [3:0] {
@@ -321,7 +323,7 @@ module prs_axil_regs #(
   always_comb begin
     read_value = '0;
     case (read_kind)
-      REG_INFO:          read_value = {16'h5052, 4'h0, 4'd8, 8'(NUM_ENTRIES)};
+      REG_INFO:          read_value = {16'h5052, REVISION, 4'd8, 8'(NUM_ENTRIES)};
       REG_CONTROL:       read_value = {30'b0, numerology_q};
       REG_DOORBELL:      read_value = {15'b0, doorbell_slot_q};
       REG_STATUS:        read_value = {16'b0, context_busy, 6'b0, ifft_busy, eval_busy};
diff --git a/rtl/prs_scheduler.sv b/rtl/prs_scheduler.sv
index c7c9ef6..75be46c 100644
--- a/rtl/prs_scheduler.sv
+++ b/rtl/prs_scheduler.sv
@@ -828,7 +828,8 @@ module prs_scheduler #(
   logic [4:0] irq_event;
   logic [4:0] irq_clear;
 
-  assign irq_event = {sym_abandon, push, miss_event, drop_event, eval_done_event};
+  // Revision 1: RESULT is set only by a word with MISSED clear
+  assign irq_event = {sym_abandon, push && !push_missed, miss_event, drop_event, eval_done_event};
   assign irq_clear = (irq_clear_req && aclken_q) ? irq_clear_mask : 5'b0;
 
   always_ff @(posedge clk) begin
diff --git a/tb/grasse_prs_tb.sv b/tb/grasse_prs_tb.sv
index a761cca..6d72c59 100644
--- a/tb/grasse_prs_tb.sv
+++ b/tb/grasse_prs_tb.sv
@@ -21,6 +21,7 @@ module grasse_prs_tb;
   localparam logic [7:0] OP_AIM_CHECK   = 8'h0f;
   localparam logic [7:0] OP_AXI_RESET_AT = 8'h10;
   localparam logic [7:0] OP_EVAL_SPAN   = 8'h11;
+  localparam logic [7:0] OP_CHECK       = 8'h12;  // a read named in the log; its name follows in arg3 words
 
   // LIMITS AND FIGURES
   // Latency counts to the last accumulator write, which the ports show only
@@ -124,6 +125,7 @@ module grasse_prs_tb;
 
   // CASE DATA
   string        test_name;
+  string        cases_dir;
   logic [127:0] script [SCRIPT_WORDS];
   logic [143:0] beats [BEAT_WORDS];
   logic [63:0]  expected [RESULT_WORDS];
@@ -803,9 +805,10 @@ module grasse_prs_tb;
       $display("BENCH FAIL no +test given");
       stop();
     end
-    $readmemh({"tests/cases/", test_name, ".cmd"}, script);
-    $readmemh({"tests/cases/", test_name, ".beats"}, beats);
-    $readmemh({"tests/cases/", test_name, ".results"}, expected);
+    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases/";
+    $readmemh({cases_dir, test_name, ".cmd"}, script);
+    $readmemh({cases_dir, test_name, ".beats"}, beats);
+    $readmemh({cases_dir, test_name, ".results"}, expected);
     if (script[0][127:120] != OP_HEADER || script[0][119:96] != 24'h505253) begin
       $display("BENCH FAIL case %s has no header", test_name);
       stop();
@@ -840,6 +843,21 @@ module grasse_prs_tb;
             fail($sformatf("read %h: %h resp %0d, expected %h resp %0d (mask %h)", arg0[11:0], data,
                            response, arg1, arg0[17:16], arg2));
         end
+        OP_CHECK: begin
+          string label;
+          string line;
+          label = "";
+          for (int word = 1; word <= int'(arg3); word++)
+            for (int k = 15; k >= 0; k--)
+              if (script[pc + word][8 * k +: 8] != 8'h00)
+                label = $sformatf("%s%c", label, script[pc + word][8 * k +: 8]);
+          pc += int'(arg3);
+          axi_read(arg0[11:0], 0, data, response);
+          line = $sformatf("check %s: read %h = %h resp %0d, expected %h resp %0d (mask %h)", label, arg0[11:0],
+                           data, response, arg1, arg0[17:16], arg2);
+          if (response !== arg0[17:16] || (data & arg2) !== (arg1 & arg2)) fail(line);
+          else $display("%s, pass", line);
+        end
         OP_POLL: begin
           int tries;
           tries = 0;
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 96e8693..8091fa8 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -35,6 +35,7 @@ OP_AIM_WRITE = 0x0E
 OP_AIM_CHECK = 0x0F
 OP_AXI_RESET_AT = 0x10
 OP_EVAL_SPAN = 0x11
+OP_CHECK = 0x12
 
 # BEATS FLAGS
 TIMED = 1 << 0
@@ -125,6 +126,17 @@ class Case:
         self.command(OP_READ, addr & 0xFFF | response << 16, value, mask, 0)
         self.cost += COST_WRITE
 
+    def check_read(self, addr, value, mask, label):
+        """A read with the caller's expected data, which the model must agree with; the log names it."""
+        data, response = self.model.read(addr)
+        assert data & mask == value & mask, f"{label}: model reads {data:08x}"
+        text = label.encode("ascii")
+        words = [int.from_bytes(text[i:i + 16].ljust(16, b"\0"), "big") for i in range(0, len(text), 16)]
+        assert 0 < len(words) <= 8, label
+        self.command(OP_CHECK, addr & 0xFFF | response << 16, value, mask, len(words))
+        self.commands.extend(words)
+        self.cost += COST_WRITE
+
     # AIMED REQUESTS
     # A rehearsal learns an event's cycle as an offset from a reference (the
     # start of the last AXI write, or the first beat of the last burst); the
@@ -735,7 +747,7 @@ def run_axi_reset():
     case.sync()
     case.write(prs.IRQ_STATUS, 0x1F)
     candidates, irq_status = case.stopped_doorbell(STOP_SLOT + 40, 0, STOP_CYCLES[0], low=5)
-    assert candidates == NUM_ENTRIES and irq_status == prs.IRQ_MISS | prs.IRQ_RESULT
+    assert candidates == NUM_ENTRIES and irq_status == prs.IRQ_MISS
     after_stop(STOP_SLOT + 40, irq_status)
     case.symbol(0, STOP_SLOT + 40, 2)
     case.doorbell(STOP_SLOT + 44)
@@ -784,6 +796,8 @@ RESULT_PHASES = ((0, 0), (1, 1))
 def run_irq_counters():
     """DR-8: events in both aclken phases; counters exact and irq set each time."""
     case = prepare("irq_counters", both_phases=True)
+    case.check_read(prs.INFO, 0x50521818, 0xFFFFFFFF, "INFO 50521818, REVISION 1, 8 contexts, 24 entries")
+
     # three overlapping candidates: the two lower ones drop in consecutive steps
     for index, priority in ((0, 0), (1, 1), (2, 2), (3, 2)):
         case.set_entry(index, entry(layer=0, priority=priority, start_symbol=3, num_symbols=2, comb=2,
@@ -812,10 +826,14 @@ def run_irq_counters():
                             sequence_id=5, window_start=44))
     for number, slot in enumerate((10, 20, 30, 40)):
         case.doorbell(slot)
+        case.check_read(prs.IRQ_STATUS, prs.IRQ_EVAL_DONE, 0x1F, "IRQ_STATUS before the word, RESULT clear")
         case.phase(number % 2)
         case.symbol(5, slot, 2)
         case.wait_results()
-        case.read(prs.IRQ_STATUS, mask=prs.IRQ_RESULT)
+        word = prs.result_fields(case.model.results()[-1])
+        assert word["entry"] == 5 and not word["missed"]
+        case.check_read(prs.IRQ_STATUS, prs.IRQ_EVAL_DONE | prs.IRQ_RESULT, 0x1F,
+                        "IRQ_STATUS after a word with MISSED clear, RESULT set")
         case.idle(10)
         case.expect_irq(1)
         case.write(prs.IRQ_STATUS, prs.IRQ_RESULT)
@@ -838,7 +856,14 @@ def run_irq_counters():
         case.write(prs.IRQ_STATUS, prs.IRQ_ABANDON)
         case.idle(10)
         case.expect_irq(0)
+        # the MISSED word leaves the port before IRQ_STATUS is read, so it has
+        # entered the queue
         case.doorbell(slot + 2)
+        case.wait_results()
+        word = prs.result_fields(case.model.results()[-1])
+        assert word["entry"] == 6 and word["missed"]
+        case.check_read(prs.IRQ_STATUS, prs.IRQ_EVAL_DONE | prs.IRQ_MISS, 0x1F,
+                        "IRQ_STATUS after a MISSED word, MISS set and RESULT clear")
         case.read(prs.MISS_COUNT)
         case.idle(10)
         case.expect_irq(1)
