--- a/model/prs_model.py
+++ b/model/prs_model.py
@@ -18,8 +18,11 @@
 IRQ_RESULT = 1 << 3
 IRQ_ABANDON = 1 << 4
 
-# INFO.REVISION: 0 in releases 1.0 and 1.0.1, 1 from ECO 1 on
-REVISION = 1
+# STATUS.RESULT_FULL, from revision 2
+STATUS_RESULT_FULL = 1 << 2
+
+# INFO.REVISION: 0 in releases 1.0 and 1.0.1, 1 in release 1.1, 2 from ECO 2 on
+REVISION = 2
 
 INFO = 0x000
 CONTROL = 0x004
@@ -489,7 +492,8 @@
 
     Every call completes before the next, so an evaluation, a symbol and a
     scan are never seen busy, and every AXI write held during an evaluation
-    has already taken place. The result port is taken to be always ready.
+    has already taken place. The result port is taken to be always ready,
+    unless hold_results() holds it (see Result port below).
 
     Order of results. results() lists words in the order they enter the
     result queue. A missed context whose symbols have all left reports at
@@ -513,6 +517,15 @@
     from the block's cycles: the number of candidates that an evaluation
     has taken when an AXI reset stops it (doorbell), and the events that
     an IRQ_STATUS clear meets in its own cycle (clear_irq_status).
+
+    Result port. hold_results() stands for res_ready held low, and must be
+    called with the block's queue empty. Words then wait in the queue, up
+    to RESULT_QUEUE_DEPTH, and STATUS.RESULT_FULL (revision 2) is set while
+    it is full. A context that closes while the queue is full stays closing
+    and pushes its word when take_result() frees a place, lowest context
+    first (the block may choose another order when several wait). A core
+    reset clears the queue, and the words in it never reach the port, so
+    results() no longer lists them.
     """
 
     def __init__(self, num_entries=16):
@@ -523,6 +536,8 @@
         self.core_in_reset = False
         self.axi_in_reset = False
         self._results = []
+        self._held = []
+        self.result_ready = True
         self._clear_axi()
         self._clear_core()
 
@@ -547,6 +562,9 @@
         """rst_n: contexts are lost without a result. With hold the core stays in reset until core_release()."""
         self._clear_core()
         self.core_in_reset = hold
+        if self._held:
+            del self._results[-len(self._held):]
+            self._held = []
 
     def core_release(self):
         self.core_in_reset = False
@@ -567,6 +585,31 @@
         """Result words emitted so far, in queue order (see the class docstring)."""
         return list(self._results)
 
+    # RESULT PORT
+    def queued(self):
+        """Words waiting in the result queue while the port is held."""
+        return len(self._held)
+
+    def hold_results(self):
+        self.result_ready = False
+
+    def take_result(self):
+        """One held word leaves the port; a context that waits for queue space then pushes."""
+        if not self._held:
+            raise RuntimeError("no word waits in the result queue")
+        self._held.pop(0)
+        self._push_waiting()
+
+    def release_results(self):
+        self.result_ready = True
+        self._held = []
+        self._push_waiting()
+
+    def _push_waiting(self):
+        for ctx in self.contexts:
+            if ctx.state in ("closing", "missed") and not ctx.in_flight:
+                self._finish(ctx)
+
     # REGISTERS
     def clear_irq_status(self, mask, meets=0):
         """An IRQ_STATUS write of mask; the bits in meets had an event in the clear's own cycle.
@@ -677,7 +720,8 @@
             return self.drop_count[drop], OKAY
         if addr == STATUS:
             busy = sum(1 << c.index for c in self.contexts if c.state != "free")
-            return busy << 8, OKAY
+            full = STATUS_RESULT_FULL if len(self._held) == RESULT_QUEUE_DEPTH else 0
+            return busy << 8 | full, OKAY
         return {IRQ_STATUS: self.irq_status, MISS_COUNT: self.miss_count, ABANDON_COUNT: self.abandon_count}[addr], OKAY
 
     # EVALUATION
@@ -799,6 +843,10 @@
                 word = result_word(*peak(ctx.acc, ctx.fp_shift), ctx.entry, ctx.index, ctx.partial, False, ctx.s0)
         else:
             return
+        if not self.result_ready:
+            if len(self._held) == RESULT_QUEUE_DEPTH:
+                return
+            self._held.append(word)
         self._results.append(word)
         if ctx.state != "missed":
             self.irq_status |= IRQ_RESULT
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -18,6 +18,9 @@
 
 CHECKS = []
 
+# STATUS.RESULT_FULL, bit 2 from revision 2
+RESULT_FULL = 1 << 2
+
 # Error bound of one part of the IFFT output against a float IFFT of the same
 # input: 2 LSB of rounding plus |X| / 8,192 of gain error. The gain error comes
 # from W^0 held as 32,767; full-scale tones measure 5 LSB, random and
@@ -398,7 +401,7 @@
 @check
 def registers():
     block = pm.Block(16)
-    expect(block.read(pm.INFO) == (0x50521810, pm.OKAY), "INFO, REVISION 1")
+    expect(block.read(pm.INFO) == (0x50522810, pm.OKAY), "INFO, REVISION 2")
     expect(pm.Block(24).read(pm.INFO)[0] & 0xFF == 24, "INFO.NUM_ENTRIES")
     expect(block.read(0x030) == (0, pm.SLVERR) and block.write(0x030, 1) == pm.SLVERR, "unlisted address")
     expect(block.write(pm.ENTRY_BASE + 16 * 16, 1) == pm.SLVERR, "entry 16 does not exist")
@@ -861,6 +864,46 @@
     expect(len(block.results()) == 1 and pm.result_fields(block.results()[0])["missed"], "and misses its deadline")
 
 
+@check
+def result_queue_full():
+    block = pm.Block()
+    load_twiddles(block)
+    for index in range(5):
+        program(block, index, make_entry(comb=12, comb_offset=index, prb_count=20, deadline=4))
+    block.hold_results()
+    block.doorbell(0)
+    for index in range(3):
+        send_symbol(block, index, 0, 0, probe(20 + index, 0, 0, n_re=20))
+    expect(block.read(pm.STATUS) == (0x18 << 8, pm.OKAY), "three words held, RESULT_FULL clear")
+    send_symbol(block, 3, 0, 0, probe(23, 0, 0, n_re=20))
+    expect(block.read(pm.STATUS) == (0x10 << 8 | RESULT_FULL, pm.OKAY), "four words held, RESULT_FULL set")
+    send_symbol(block, 4, 0, 0, probe(24, 0, 0, n_re=20))
+    expect(block.read(pm.STATUS) == (0x10 << 8 | RESULT_FULL, pm.OKAY)
+           and len(block.results()) == 4, "the fifth context stays closing while the queue is full")
+
+    block.take_result()
+    expect(block.read(pm.STATUS) == (RESULT_FULL, pm.OKAY) and len(block.results()) == 5,
+           "a word leaves and the waiting context pushes its own")
+    expect(pm.result_fields(block.results()[-1])["entry"] == 4, "the last word is that of entry 4")
+    block.take_result()
+    expect(block.read(pm.STATUS) == (0, pm.OKAY) and block.queued() == 3, "three words left, RESULT_FULL clear")
+
+    # a core reset clears the queue, and its words never leave
+    for index in (5, 6):
+        program(block, index, make_entry(comb=12, comb_offset=index, prb_count=20, deadline=4, slot_offset=1))
+    block.doorbell(1)
+    send_symbol(block, 5, 0, 1, probe(25, 1, 0, n_re=20))
+    expect(block.read(pm.STATUS) == (0x02 << 8 | RESULT_FULL, pm.OKAY), "full again, one context open")
+    kept = block.results()[:2]
+    block.core_reset(hold=True)
+    expect(block.read(pm.STATUS) == (0, pm.SLVERR), "STATUS refused in core reset")
+    block.core_release()
+    expect(block.read(pm.STATUS) == (0, pm.OKAY) and block.queued() == 0, "RESULT_FULL clear after the reset")
+    expect(block.results() == kept, "the words in the queue are lost")
+    block.release_results()
+    expect(block.result_ready and block.read(pm.STATUS)[0] == 0, "port ready again")
+
+
 # RUNNER
 def run_checks(names=None):
     passed = failed = 0
@@ -932,7 +975,12 @@
     ("skipped symbol not partial", "        if symbol != expected:\n            ctx.partial = True", "        if False:\n            ctx.partial = True"),
     ("tag slot bits", "and ctx.slot & 0x3F == slot6", "and ctx.slot & 0x7F == slot6"),
     ("missed flag lost", "True, True, ctx.s0)", "True, False, ctx.s0)"),
-    ("revision 0", "REVISION = 1", "REVISION = 0"),
+    ("revision 1", "REVISION = 2", "REVISION = 1"),
+    ("RESULT_FULL never set", "STATUS_RESULT_FULL = 1 << 2", "STATUS_RESULT_FULL = 0"),
+    ("RESULT_FULL at three words", "if len(self._held) == RESULT_QUEUE_DEPTH else 0", "if len(self._held) >= RESULT_QUEUE_DEPTH - 1 else 0"),
+    ("queue without a limit", "            if len(self._held) == RESULT_QUEUE_DEPTH:\n                return\n", "            if False:\n                return\n"),
+    ("core reset keeps the queue", "        if self._held:\n            del self._results", "        if False:\n            del self._results"),
+    ("waiting context never pushes", "        self._held.pop(0)\n        self._push_waiting()", "        self._held.pop(0)"),
     ("missed word sets RESULT", 'if ctx.state != "missed":\n            self.irq_status |= IRQ_RESULT', 'if True:\n            self.irq_status |= IRQ_RESULT'),
     ("no RESULT at all", 'if ctx.state != "missed":\n            self.irq_status |= IRQ_RESULT', 'if False:\n            self.irq_status |= IRQ_RESULT'),
     ("missed reports at once", "        if ctx.in_flight:\n            return\n        if ctx.state == \"missed\":", "        if ctx.in_flight and ctx.state != \"missed\":\n            return\n        if ctx.state == \"missed\":"),
--- a/rtl/grasse_prs.sv
+++ b/rtl/grasse_prs.sv
@@ -150,6 +150,7 @@
   logic        result_push;
   logic [63:0] result_push_data;
   logic [2:0]  result_space;
+  logic        result_full;
 
   // INTAKE TO IFFT
   logic             intake_set_ready;
@@ -231,6 +232,7 @@
     .eval_busy           (eval_busy),
     .ifft_busy           (ifft_busy),
     .context_busy        (context_busy),
+    .result_full         (result_full),
     .irq_status          (irq_status),
     .miss_count          (miss_count),
     .abandon_count       (abandon_count),
@@ -352,6 +354,7 @@
     .push      (result_push),
     .push_data (result_push_data),
     .space     (result_space),
+    .full      (result_full),
     .res_valid (res_valid),
     .res_ready (res_ready),
     .res_data  (res_data)
--- a/rtl/prs_axil_regs.sv
+++ b/rtl/prs_axil_regs.sv
@@ -38,6 +38,7 @@
   input  logic        eval_busy,
   input  logic        ifft_busy,
   input  logic [7:0]  context_busy,
+  input  logic        result_full,
   input  logic [4:0]  irq_status,
   input  logic [15:0] miss_count,
   input  logic [15:0] abandon_count,
@@ -56,8 +57,8 @@
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
-  // INFO.REVISION: 0 in releases 1.0 and 1.0.1, 1 from ECO 1 on
-  localparam logic [3:0] REVISION    = 4'd1;
+  // INFO.REVISION: 0 in releases 1.0 and 1.0.1, 1 in release 1.1, 2 from ECO 2 on
+  localparam logic [3:0] REVISION    = 4'd2;
 
   // ADDRESS DECODE
   typedef enum logic [3:0] {
@@ -326,7 +327,7 @@
       REG_INFO:          read_value = {16'h5052, REVISION, 4'd8, 8'(NUM_ENTRIES)};
       REG_CONTROL:       read_value = {30'b0, numerology_q};
       REG_DOORBELL:      read_value = {15'b0, doorbell_slot_q};
-      REG_STATUS:        read_value = {16'b0, context_busy, 6'b0, ifft_busy, eval_busy};
+      REG_STATUS:        read_value = {16'b0, context_busy, 5'b0, result_full, ifft_busy, eval_busy};
       REG_IRQ_STATUS:    read_value = {27'b0, irq_status};
       REG_IRQ_ENABLE:    read_value = {27'b0, irq_enable_q};
       REG_MISS_COUNT:    read_value = {16'b0, miss_count};
--- a/rtl/prs_result_queue.sv
+++ b/rtl/prs_result_queue.sv
@@ -5,6 +5,7 @@
   input  logic        push,
   input  logic [63:0] push_data,
   output logic [2:0]  space,
+  output logic        full,
   output logic        res_valid,
   input  logic        res_ready,
   output logic [63:0] res_data
@@ -75,6 +76,7 @@
     end
   end
 
+  assign full      = word_valid_q[3];
   assign res_valid = word_valid_q[0];
   assign res_data  = word_data_q[0];
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -32,7 +32,11 @@
   free in the model and the next allocation would differ. After the doorbell
   it polls ``IRQ_STATUS.EVAL_DONE`` before any beat is offered.
 - A core reset clears the result queue, so the script waits for all of the
-  model's results before it pulses ``rst_n``.
+  model's results before it pulses ``rst_n``. The exception is a reset with
+  ``res_ready`` held low, where the model holds the waiting words too and
+  drops them from the expected results at the reset.
+- A ``check`` line names a read whose expected value the generator states
+  and the model confirms.
 
 These checks run in every cycle of every run:
 
@@ -75,6 +79,11 @@
   high. An AXI reset aimed at an evaluation is driven a stated number of
   cycles later (``axi reset`` lines), and ``re_ready`` shows when the
   evaluation ended (``evaluation from`` lines).
+- A read can end a held core reset itself, so that its data are registered
+  a given number of cycles after ``rst_n`` rises. ``core_rst_n_q`` follows
+  ``rst_n`` at the next edge, and the read data are registered 5 cycles
+  after ``arvalid`` rises. The bench takes the register edge from ``rvalid``
+  and fails when it is not the one that the script expects.
 
 The timed checks were seen to fail on scratch copies of the scheduler that
 were never kept. A clear that wins over an event in its cycle fails the two
@@ -126,7 +135,11 @@
               entries 3 and 23 refused and read back unchanged, with every
               counter above zero and a context open; every core register
               refused while the core is held in reset, the writes to the
-              read-only ones included.
+              read-only ones included; ``res_ready`` held low until four
+              words wait, one word taken, the queue filled again with a
+              context waiting for space and a symbol in the intake, and
+              ``STATUS`` read before, during and in the first cycle
+              after a core reset.
 axi_reset     ``s_axi_aresetn`` alone with a symbol in the IFFT and the     DR-6, Resets,
               entry rewritten from the first AXI cycle after it;            Evaluation
               WINDOW_START of an in-flight entry rewritten; a reset in
--- a/tb/grasse_prs_tb.sv
+++ b/tb/grasse_prs_tb.sv
@@ -22,6 +22,7 @@
   localparam logic [7:0] OP_AXI_RESET_AT = 8'h10;
   localparam logic [7:0] OP_EVAL_SPAN   = 8'h11;
   localparam logic [7:0] OP_CHECK       = 8'h12;  // a read named in the log; its name follows in arg3 words
+  localparam logic [7:0] OP_RELEASE_CHECK = 8'h13;  // a named read that ends a held core reset
 
   // LIMITS AND FIGURES
   // Latency counts to the last accumulator write, which the ports show only
@@ -145,6 +146,7 @@
   int           res_low_cycles;
   int           res_high_cycles;
   int           res_mode;
+  int           res_until;         // mode 3: res_ready high until this many words are received
   int unsigned  res_lfsr;
   longint       latency_mark;
   bit           latency_armed;
@@ -160,6 +162,8 @@
   longint       write_start_cycle;     // awvalid of the last write driven
   longint       write_response_cycle;  // first cycle with its bvalid high
   longint       bvalid_rise;
+  longint       rvalid_rise;           // edge that registered the data of the last read
+  longint       release_cycle;         // drive cycle of the last rst_n rise
   longint       beats_start_cycle;     // edge that took the first beat of the last burst
   longint       res_rise [$];          // first cycles of res_valid high
   longint       ready_fall [$];        // first cycles of re_ready low
@@ -295,9 +299,11 @@
     bit res_valid_seen;
     bit ready_seen;
     bit bvalid_seen;
+    bit rvalid_seen;
     res_valid_seen = 1'b0;
     ready_seen     = 1'b0;
     bvalid_seen    = 1'b0;
+    rvalid_seen    = 1'b0;
     forever begin
       at_sample();
       if (started) begin
@@ -305,8 +311,10 @@
         if (re_ready === 1'b1 && !ready_seen) ready_rise.push_back(cycle);
         if (re_ready !== 1'b1 && ready_seen) ready_fall.push_back(cycle);
         if (s_axi_bvalid === 1'b1 && !bvalid_seen) bvalid_rise = cycle;
+        if (s_axi_rvalid === 1'b1 && !rvalid_seen) rvalid_rise = cycle;
       end
       bvalid_seen    = s_axi_bvalid === 1'b1;
+      rvalid_seen    = s_axi_rvalid === 1'b1;
       res_valid_seen = res_valid === 1'b1;
       ready_seen     = re_ready === 1'b1;
     end
@@ -395,6 +403,7 @@
           res_lfsr  = {res_lfsr[30:0], res_lfsr[31] ^ res_lfsr[21] ^ res_lfsr[1] ^ res_lfsr[0]};
           res_ready = res_lfsr[3:0] > 4'd9;
         end
+        3: res_ready = received < res_until;
         default: begin
           phase_count = int'(cycle % longint'(res_low_cycles + res_high_cycles));
           res_ready   = phase_count >= res_low_cycles;
@@ -595,6 +604,22 @@
     end
   endtask
 
+  // rst_n rises release_delay cycles after arvalid, so the core leaves reset
+  // during the read. core_rst_n_q follows rst_n at the next edge, and the
+  // read data are registered at the AXI edge that rvalid_rise gives.
+  task automatic release_read(input logic [11:0] address, input int release_delay, output logic [31:0] data,
+                              output logic [1:0] response);
+    fork
+      axi_read(address, 0, data, response);
+      begin
+        axi_drive();
+        repeat (release_delay) at_drive();
+        rst_n         = 1'b1;
+        release_cycle = cycle;
+      end
+    join
+  endtask
+
   task automatic axi_reset(input int low_cycles, input int after_cycles);
     s_axi_aresetn = 1'b0;
     s_axi_awvalid = 1'b0;
@@ -713,6 +738,16 @@
   end
 
   // SCRIPT
+  function automatic string script_label(input int at, input int words);
+    string label;
+    label = "";
+    for (int word = 1; word <= words; word++)
+      for (int k = 15; k >= 0; k--)
+        if (script[at + word][8 * k +: 8] != 8'h00)
+          label = $sformatf("%s%c", label, script[at + word][8 * k +: 8]);
+    return label;
+  endfunction
+
   function automatic int symbol_interval();
     longint total;
     int     pairs;
@@ -796,6 +831,8 @@
     write_start_cycle    = 0;
     write_response_cycle = 0;
     bvalid_rise          = 0;
+    rvalid_rise          = 0;
+    release_cycle        = 0;
     beats_start_cycle    = 0;
     interrupted_doorbell = 0;
     for (int i = 0; i < SCRIPT_WORDS; i++) script[i] = {OP_END, 120'd0};
@@ -846,11 +883,7 @@
         OP_CHECK: begin
           string label;
           string line;
-          label = "";
-          for (int word = 1; word <= int'(arg3); word++)
-            for (int k = 15; k >= 0; k--)
-              if (script[pc + word][8 * k +: 8] != 8'h00)
-                label = $sformatf("%s%c", label, script[pc + word][8 * k +: 8]);
+          label = script_label(pc, int'(arg3));
           pc += int'(arg3);
           axi_read(arg0[11:0], 0, data, response);
           line = $sformatf("check %s: read %h = %h resp %0d, expected %h resp %0d (mask %h)", label, arg0[11:0],
@@ -858,6 +891,22 @@
           if (response !== arg0[17:16] || (data & arg2) !== (arg1 & arg2)) fail(line);
           else $display("%s, pass", line);
         end
+        OP_RELEASE_CHECK: begin
+          string  label;
+          string  line;
+          longint out_cycles;
+          label = script_label(pc, int'(arg3[7:0]));
+          pc += int'(arg3[7:0]);
+          release_read(arg0[11:0], int'(arg3[15:8]), data, response);
+          out_cycles = rvalid_rise - release_cycle - 1;
+          line = $sformatf("check %s: rst_n high from cycle %0d, read data registered at edge %0d", label,
+                           release_cycle, rvalid_rise);
+          line = $sformatf("%s (cycles out of reset %0d, expected %0d): read %h = %h resp %0d, expected %h resp %0d (mask %h)",
+                           line, out_cycles, arg3[23:16], arg0[11:0], data, response, arg1, arg0[17:16], arg2);
+          if (out_cycles != longint'(arg3[23:16]) || response !== arg0[17:16] || (data & arg2) !== (arg1 & arg2))
+            fail(line);
+          else $display("%s, pass", line);
+        end
         OP_POLL: begin
           int tries;
           tries = 0;
@@ -886,6 +935,7 @@
           res_mode        = arg1;
           res_low_cycles  = arg2;
           res_high_cycles = arg3;
+          res_until       = arg2;
         end
         OP_PHASE: do at_drive(); while (aclken != arg1[0]);
         OP_EXPECT_IRQ: begin
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -36,6 +36,11 @@
 OP_AXI_RESET_AT = 0x10
 OP_EVAL_SPAN = 0x11
 OP_CHECK = 0x12
+OP_RELEASE_CHECK = 0x13
+
+# RES_READY MODES
+RES_ALWAYS = 0
+RES_UNTIL = 3  # high until the bench has received a given number of words
 
 # BEATS FLAGS
 TIMED = 1 << 0
@@ -56,6 +61,10 @@
 STATUS_MASK = 0xFF03
 POLL_TRIES = 3000
 
+# Cycles from arvalid to the edge that registers the read data, with the
+# read channel idle
+READ_SAMPLE_CYCLES = 5
+
 FULL_PRB = 341  # comb 4: 1,023 REs, 256 beats, the last beat part-filled
 WHOLE_COMB = 6
 WHOLE_PRB = 512  # comb 6: 1,024 REs, every beat full, the top of the N_RE range
@@ -126,17 +135,39 @@
         self.command(OP_READ, addr & 0xFFF | response << 16, value, mask, 0)
         self.cost += COST_WRITE
 
-    def check_read(self, addr, value, mask, label):
+    def check_read(self, addr, value, mask, label, response=prs.OKAY):
         """A read with the caller's expected data, which the model must agree with; the log names it."""
-        data, response = self.model.read(addr)
-        assert data & mask == value & mask, f"{label}: model reads {data:08x}"
-        text = label.encode("ascii")
-        words = [int.from_bytes(text[i:i + 16].ljust(16, b"\0"), "big") for i in range(0, len(text), 16)]
-        assert 0 < len(words) <= 8, label
+        data, model_response = self.model.read(addr)
+        assert (data & mask, model_response) == (value & mask, response), f"{label}: model reads {data:08x}"
+        words = self.label_words(label)
         self.command(OP_CHECK, addr & 0xFFF | response << 16, value, mask, len(words))
         self.commands.extend(words)
         self.cost += COST_WRITE
 
+    # The read releases rst_n itself, so that its data are registered
+    # out_cycles core cycles after the reset ends (0 is the edge that ends it)
+    def released_check(self, addr, value, mask, label, out_cycles, response=prs.OKAY):
+        """A check read that ends a held core reset."""
+        assert self.model.core_in_reset and 0 <= out_cycles < READ_SAMPLE_CYCLES
+        if out_cycles:
+            self.model.core_release()
+        data, model_response = self.model.read(addr)
+        self.model.core_release()
+        assert (data & mask, model_response) == (value & mask, response), f"{label}: model reads {data:08x}"
+        words = self.label_words(label)
+        release = READ_SAMPLE_CYCLES - 1 - out_cycles
+        self.command(OP_RELEASE_CHECK, addr & 0xFFF | response << 16, value, mask,
+                     len(words) | release << 8 | out_cycles << 16)
+        self.commands.extend(words)
+        self.cost += COST_WRITE
+
+    @staticmethod
+    def label_words(label):
+        text = label.encode("ascii")
+        words = [int.from_bytes(text[i:i + 16].ljust(16, b"\0"), "big") for i in range(0, len(text), 16)]
+        assert 0 < len(words) <= 8, label
+        return words
+
     # AIMED REQUESTS
     # A rehearsal learns an event's cycle as an offset from a reference (the
     # start of the last AXI write, or the first beat of the last burst); the
@@ -263,9 +294,29 @@
         self.cost += 2 * (low + after)
 
     def wait_results(self, cycles=40000):
-        self.command(OP_WAIT_RESULT, 0, len(self.model.results()), cycles)
+        self.command(OP_WAIT_RESULT, 0, self.departed(), cycles)
         self.cost += 2000
 
+    # RESULT PORT HELD
+    def departed(self):
+        return len(self.model.results()) - self.model.queued()
+
+    def hold_results(self):
+        """res_ready low, once every word so far has left."""
+        self.wait_results()
+        self.model.hold_results()
+        self.res_ready(RES_UNTIL, self.departed())
+
+    def take_result(self):
+        """One held word leaves the port."""
+        self.model.take_result()
+        self.res_ready(RES_UNTIL, self.departed())
+        self.wait_results()
+
+    def release_results(self):
+        self.model.release_results()
+        self.res_ready(RES_ALWAYS)
+
     # RE STREAM
     def symbol_res(self, index, slot, symbol, gain=1.0, e=None):
         """REs of one symbol: the reference through a two-path channel, with noise."""
@@ -339,6 +390,7 @@
 
     # OUTPUT
     def finish(self, idle=3000):
+        assert self.model.result_ready, "the result port is still held"
         self.sync()
         self.wait_results()
         self.command(OP_END, 0, idle)
@@ -546,6 +598,7 @@
 def run_core_reset():
     """DR-4 and DR-5: rst_n alone in mid-traffic; occasions stay where they were."""
     case = prepare("core_reset")
+    case.check_read(prs.INFO, 0x50522818, 0xFFFFFFFF, "INFO 50522818, REVISION 2, 8 contexts, 24 entries")
     case.set_entry(0, entry(layer=0, repetitions=2, start_symbol=2, num_symbols=2, period=5, slot_offset=1,
                             deadline=4, sequence_id=90))
     case.set_entry(1, entry(layer=1, repetitions=1, start_symbol=6, num_symbols=1, period=8, slot_offset=3,
@@ -634,6 +687,49 @@
     for slot in range(23, 28):
         slot_traffic(slot)
     case.check_status()
+
+    # result queue full under backpressure: short single-symbol occasions on
+    # their own subcarriers, with res_ready low
+    for index in range(3):
+        case.disable(index)
+    for number, index in enumerate(range(5, 12)):
+        case.set_entry(index, entry(layer=0, priority=number, start_symbol=2, num_symbols=1 + (index == 11),
+                                    comb=12, comb_offset=number, prb_count=20, period=40, slot_offset=28,
+                                    deadline=4, sequence_id=960 + index))
+    case.hold_results()
+    case.doorbell(28)
+    for index in range(5, 9):
+        case.symbol(index, 28, 2)
+    case.sync()
+    case.check_read(prs.STATUS, 0x00007004, 0xFFFFFFFF, "STATUS 00007004, four words held, RESULT_FULL 1")
+    case.take_result()
+    case.check_read(prs.STATUS, 0x00007000, 0xFFFFFFFF, "STATUS 00007000, one word left, RESULT_FULL 0")
+
+    # full again, with a context that waits for queue space and a symbol in
+    # the intake, then a core reset
+    case.symbol(9, 28, 2)
+    case.symbol(10, 28, 2)
+    case.symbol(11, 28, 2)
+    case.sync()
+    assert case.model.contexts[5].state == "closing" and case.model.queued() == 4
+    case.send(case.symbol_beats(11, 28, 3)[:2])
+    case.check_read(prs.STATUS, 0x00006004, 0x0000FF04,
+                    "STATUS 6004 (mask FF04), RESULT_FULL 1 with a context closing and a symbol in the intake")
+    kept = case.departed()
+    case.core_hold(low=4)
+    assert len(case.model.results()) == kept
+    case.check_read(prs.STATUS, 0, 0xFFFFFFFF, "STATUS during the core reset, SLVERR", response=prs.SLVERR)
+    case.released_check(prs.STATUS, 0, 0xFFFFFFFF, "STATUS 00000000 in the first cycle after the core reset, "
+                        "RESULT_FULL 0", out_cycles=1)
+
+    # control: a read registered at the edge that ends the reset is refused
+    case.core_hold(low=4)
+    case.released_check(prs.STATUS, 0, 0xFFFFFFFF, "STATUS at the edge that ends the core reset, SLVERR",
+                        out_cycles=0, response=prs.SLVERR)
+    case.release_results()
+    case.read(prs.STATUS)
+    for index in range(5, 12):
+        case.disable(index)
     return case
 
 
@@ -796,7 +892,7 @@
 def run_irq_counters():
     """DR-8: events in both aclken phases; counters exact and irq set each time."""
     case = prepare("irq_counters", both_phases=True)
-    case.check_read(prs.INFO, 0x50521818, 0xFFFFFFFF, "INFO 50521818, REVISION 1, 8 contexts, 24 entries")
+    case.check_read(prs.INFO, 0x50522818, 0xFFFFFFFF, "INFO 50522818, REVISION 2, 8 contexts, 24 entries")
 
     # three overlapping candidates: the two lower ones drop in consecutive steps
     for index, priority in ((0, 0), (1, 1), (2, 2), (3, 2)):
