Intake patch (ECO 3) on the RTL and bench of the derivative grasse_prs_m64 (release 1.5.1). Every FIRST beat that the
RE port takes is looked up in the cycle after it is taken, against the
contexts as they stood, and re_ready falls at the edge that starts an
evaluation (doc/microarchitecture.rst, Scheduler and datapath).

- prs_intake.sv: the lookup moves from the head of the intake to the input
  register; its answer (hit, context, ns) travels with the beat through the
  skid register until the symbol starts. A FIRST beat in mid-symbol
  abandons that symbol at once, also during an evaluation.
- prs_scheduler.sv: a symbol is accepted, and counted in flight, at its
  lookup, not at its start; the start reads N_RE, SEQUENCE_ID and
  WINDOW_START of the held context; eval_start drops re_ready.
- grasse_prs.sv: the new wiring.
- Bench and cases generator: the first-beat cases at the end of the
  backpressure run; tests/cases are generated again from the patched
  generator.

--- a/rtl/grasse_prs.sv
+++ b/rtl/grasse_prs.sv
@@ -120,18 +120,18 @@
   logic [9:0]  table_window_start;
 
   // SCHEDULER AND DATAPATH
+  logic        eval_start;
+  logic        lookup_valid;
   logic        lookup_hit;
   logic [4:0]  lookup_entry;
   logic [5:0]  lookup_slot;
   logic [3:0]  lookup_symbol;
   logic [2:0]  lookup_ctx;
-  logic [10:0] lookup_re_count;
-  logic [11:0] lookup_sequence_id;
   logic [6:0]  lookup_ns;
-  logic [9:0]  lookup_window_start;
-  logic        sym_start;
-  logic [2:0]  sym_start_ctx;
-  logic [3:0]  sym_start_symbol;
+  logic [2:0]  start_ctx;
+  logic [10:0] start_re_count;
+  logic [11:0] start_sequence_id;
+  logic [9:0]  start_window_start;
   logic        sym_abandon;
   logic [2:0]  sym_abandon_ctx;
   logic        p5_start;
@@ -308,19 +308,19 @@
     .table_prb_count     (table_prb_count),
     .table_sequence_id   (table_sequence_id),
     .table_window_start  (table_window_start),
+    .eval_start          (eval_start),
     .eval_busy           (eval_busy),
+    .lookup_valid        (lookup_valid),
     .lookup_entry        (lookup_entry),
     .lookup_slot         (lookup_slot),
     .lookup_symbol       (lookup_symbol),
     .lookup_hit          (lookup_hit),
     .lookup_ctx          (lookup_ctx),
-    .lookup_re_count     (lookup_re_count),
-    .lookup_sequence_id  (lookup_sequence_id),
     .lookup_ns           (lookup_ns),
-    .lookup_window_start (lookup_window_start),
-    .sym_start           (sym_start),
-    .sym_start_ctx       (sym_start_ctx),
-    .sym_start_symbol    (sym_start_symbol),
+    .start_ctx           (start_ctx),
+    .start_re_count      (start_re_count),
+    .start_sequence_id   (start_sequence_id),
+    .start_window_start  (start_window_start),
     .sym_abandon         (sym_abandon),
     .sym_abandon_ctx     (sym_abandon_ctx),
     .p5_start            (p5_start),
@@ -365,19 +365,19 @@
     .re_ready                 (re_ready),
     .re_data                  (re_data),
     .re_tag                   (re_tag),
+    .eval_start               (eval_start),
     .eval_busy                (eval_busy),
+    .lookup_valid             (lookup_valid),
     .lookup_entry             (lookup_entry),
     .lookup_slot              (lookup_slot),
     .lookup_symbol            (lookup_symbol),
     .lookup_hit               (lookup_hit),
     .lookup_ctx               (lookup_ctx),
-    .lookup_re_count          (lookup_re_count),
-    .lookup_sequence_id       (lookup_sequence_id),
     .lookup_ns                (lookup_ns),
-    .lookup_window_start      (lookup_window_start),
-    .sym_start                (sym_start),
-    .sym_start_ctx            (sym_start_ctx),
-    .sym_start_symbol         (sym_start_symbol),
+    .start_ctx                (start_ctx),
+    .start_re_count           (start_re_count),
+    .start_sequence_id        (start_sequence_id),
+    .start_window_start       (start_window_start),
     .sym_abandon              (sym_abandon),
     .sym_abandon_ctx          (sym_abandon_ctx),
     .intake_set_ready         (intake_set_ready),
--- a/rtl/prs_intake.sv
+++ b/rtl/prs_intake.sv
@@ -10,19 +10,19 @@
   input  logic [15:0]      re_tag,
 
   // Scheduler
+  input  logic             eval_start,
   input  logic             eval_busy,
+  output logic             lookup_valid,
   output logic [4:0]       lookup_entry,
   output logic [5:0]       lookup_slot,
   output logic [3:0]       lookup_symbol,
   input  logic             lookup_hit,
   input  logic [2:0]       lookup_ctx,
-  input  logic [10:0]      lookup_re_count,
-  input  logic [11:0]      lookup_sequence_id,
   input  logic [6:0]       lookup_ns,
-  input  logic [9:0]       lookup_window_start,
-  output logic             sym_start,
-  output logic [2:0]       sym_start_ctx,
-  output logic [3:0]       sym_start_symbol,
+  output logic [2:0]       start_ctx,
+  input  logic [10:0]      start_re_count,
+  input  logic [11:0]      start_sequence_id,
+  input  logic [9:0]       start_window_start,
   output logic             sym_abandon,
   output logic [2:0]       sym_abandon_ctx,
 
@@ -67,13 +67,17 @@
   assign skid_load       = skid_valid_q ? consume : (ready_q & input_valid_q & ~consume);
   assign skid_valid_next = skid_valid_q ? (~consume | input_valid_q) : (ready_q & input_valid_q & ~consume);
 
+  logic taken_q;                    // the input register took a beat at the last edge
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       input_valid_q <= 1'b0;
       skid_valid_q  <= 1'b0;
+      taken_q       <= 1'b0;
     end else begin
       input_valid_q <= ready_q ? re_valid : (input_valid_q & ~consume);
       skid_valid_q  <= skid_valid_next;
+      taken_q       <= ready_q & re_valid;
     end
   end
 
@@ -91,6 +95,48 @@
     end
   end
 
+  // TAG LOOKUP
+  // A FIRST beat is looked up in the cycle after the port takes it, before
+  // any evaluation can change the contexts, and the answer travels with the
+  // beat until its symbol starts.
+  logic       input_hit_q;
+  logic [2:0] input_ctx_q;
+  logic [6:0] input_ns_q;
+  logic       input_hit;
+  logic [2:0] input_ctx;
+  logic [6:0] input_ns;
+  logic       skid_hit_q;
+  logic [2:0] skid_ctx_q;
+  logic [6:0] skid_ns_q;
+  logic       head_hit;
+  logic [2:0] head_ctx;
+  logic [6:0] head_ns;
+
+  assign lookup_valid = taken_q & input_tag_q[15];
+  assign input_hit    = taken_q ? lookup_hit : input_hit_q;
+  assign input_ctx    = taken_q ? lookup_ctx : input_ctx_q;
+  assign input_ns     = taken_q ? lookup_ns : input_ns_q;
+
+  always_ff @(posedge clk) begin
+    if (taken_q) begin
+      input_hit_q <= lookup_hit;
+      input_ctx_q <= lookup_ctx;
+      input_ns_q  <= lookup_ns;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (skid_load) begin
+      skid_hit_q <= input_hit;
+      skid_ctx_q <= input_ctx;
+      skid_ns_q  <= input_ns;
+    end
+  end
+
+  assign head_hit = skid_valid_q ? skid_hit_q : input_hit;
+  assign head_ctx = skid_valid_q ? skid_ctx_q : input_ctx;
+  assign head_ns  = skid_valid_q ? skid_ns_q : input_ns;
+
   // SYMBOL FRAMING
   logic        active_q;            // more beats of the current symbol due
   logic [7:0]  beat_q;              // index of the next beat
@@ -118,16 +164,18 @@
   logic        gold_loading;
 
   assign last_beat         = 8'((re_count_q - 11'd1) >> 2);
-  assign single_beat       = (lookup_re_count <= 11'd4);
+  assign single_beat       = (start_re_count <= 11'd4);
   assign next_is_last      = (beat_q == last_beat);
 
   assign corr_move = corr_valid_q & gold_ready & ~do_abandon;
   assign corr_free = ~corr_valid_q | corr_move;
 
+  // A FIRST beat in mid-symbol abandons that symbol even during an
+  // evaluation, since the port took it before the evaluation began.
   assign lookup_allowed = head_valid & head_first & ~active_q & ~eval_busy & ~abandon_q;
-  assign do_start       = lookup_allowed & lookup_hit & intake_set_ready & corr_free;
-  assign do_miss        = lookup_allowed & ~lookup_hit;
-  assign do_abandon     = head_valid & head_first & active_q & ~eval_busy;
+  assign do_start       = lookup_allowed & head_hit & intake_set_ready & corr_free;
+  assign do_miss        = lookup_allowed & ~head_hit;
+  assign do_abandon     = head_valid & head_first & active_q;
   assign do_next        = head_valid & ~head_first & active_q & corr_free;
   assign do_stray       = head_valid & ~head_first & ~active_q;
   assign consume        = do_start | do_miss | do_next | do_stray;
@@ -163,22 +211,24 @@
 
   always_ff @(posedge clk) begin
     if (do_start) begin
-      ctx_q          <= lookup_ctx;
-      re_count_q     <= lookup_re_count;
-      window_start_q <= lookup_window_start;
+      ctx_q          <= head_ctx;
+      re_count_q     <= start_re_count;
+      window_start_q <= start_window_start;
     end
   end
 
   // READY
   // re_ready looks one cycle ahead. It falls while the first beat of a symbol
   // waits for its sequence, so the skid register stays empty in normal flow.
+  // It also falls at the edge that starts an evaluation, so the last beat
+  // taken ahead of it is looked up while the evaluation's first step runs.
   logic corr_valid_next;
   logic gold_ready_next;
   logic ready_next;
 
   assign corr_valid_next = do_start | do_next | (corr_valid_q & ~corr_move & ~do_abandon);
   assign gold_ready_next = (gold_loading | (gold_ready & ~(corr_move & corr_last_q))) & ~do_abandon;
-  assign ready_next      = ~skid_valid_next & ~eval_busy & ~(corr_valid_next & ~gold_ready_next)
+  assign ready_next      = ~skid_valid_next & ~eval_busy & ~eval_start & ~(corr_valid_next & ~gold_ready_next)
                          & (intake_set_ready | active_next);
 
   always_ff @(posedge clk) begin
@@ -196,8 +246,8 @@
     .clk           (clk),
     .rst_n         (rst_n),
     .start         (do_start),
-    .sequence_id   (lookup_sequence_id),
-    .slot_in_frame (lookup_ns),
+    .sequence_id   (start_sequence_id),
+    .slot_in_frame (head_ns),
     .symbol        (head_tag[9:6]),
     .cancel        (do_abandon),
     .advance       (corr_move),
@@ -278,12 +328,10 @@
 
   // OUTPUTS
   assign re_ready                 = ready_q;
-  assign lookup_entry             = head_tag[14:10];
-  assign lookup_symbol            = head_tag[9:6];
-  assign lookup_slot              = head_tag[5:0];
-  assign sym_start                = do_start;
-  assign sym_start_ctx            = lookup_ctx;
-  assign sym_start_symbol         = head_tag[9:6];
+  assign lookup_entry             = input_tag_q[14:10];
+  assign lookup_symbol            = input_tag_q[9:6];
+  assign lookup_slot              = input_tag_q[5:0];
+  assign start_ctx                = head_ctx;
   assign sym_abandon              = abandon_q;
   assign sym_abandon_ctx          = ctx_q;
   assign intake_start             = do_start;
--- a/rtl/prs_scheduler.sv
+++ b/rtl/prs_scheduler.sv
@@ -30,19 +30,19 @@
   input  logic [11:0] table_sequence_id,
   input  logic [9:0]  table_window_start,
 
+  output logic        eval_start,
   output logic        eval_busy,
+  input  logic        lookup_valid,
   input  logic [4:0]  lookup_entry,
   input  logic [5:0]  lookup_slot,
   input  logic [3:0]  lookup_symbol,
   output logic        lookup_hit,
   output logic [2:0]  lookup_ctx,
-  output logic [10:0] lookup_re_count,
-  output logic [11:0] lookup_sequence_id,
   output logic [6:0]  lookup_ns,
-  output logic [9:0]  lookup_window_start,
-  input  logic        sym_start,
-  input  logic [2:0]  sym_start_ctx,
-  input  logic [3:0]  sym_start_symbol,
+  input  logic [2:0]  start_ctx,
+  output logic [10:0] start_re_count,
+  output logic [11:0] start_sequence_id,
+  output logic [9:0]  start_window_start,
   input  logic        sym_abandon,
   input  logic [2:0]  sym_abandon_ctx,
   input  logic        p5_start,
@@ -580,7 +580,7 @@
   end
 
   // DATAPATH EVENTS
-  logic [7:0] start_hit;
+  logic [7:0] accept_hit;
   logic [7:0] abandon_hit;
   logic [7:0] done_hit;
   logic [7:0] p5_hit;
@@ -589,12 +589,12 @@
   logic [2:0] push_ctx;
 
   for (genvar c = 0; c < 8; c++) begin : g_event
-    assign start_hit[c]      = sym_start && (sym_start_ctx == c[2:0]);
+    assign accept_hit[c]     = lookup_valid && lookup_hit && (lookup_ctx == c[2:0]);
     assign abandon_hit[c]    = sym_abandon && (sym_abandon_ctx == c[2:0]);
     assign done_hit[c]       = sym_done && (sym_done_ctx == c[2:0]);
     assign p5_hit[c]         = p5_start && (p5_ctx == c[2:0]);
     assign release_hit[c]    = push && (push_ctx == c[2:0]);
-    assign in_flight_next[c] = ctx_in_flight_q[c] + {2'b0, start_hit[c]} - {2'b0, done_hit[c]} - {2'b0, abandon_hit[c]};
+    assign in_flight_next[c] = ctx_in_flight_q[c] + {2'b0, accept_hit[c]} - {2'b0, done_hit[c]} - {2'b0, abandon_hit[c]};
   end
 
   // CONTEXTS
@@ -614,10 +614,10 @@
     assign drop_hit         = drop_event && match_any && (match_ctx == c[2:0]);
     assign miss             = miss_event && (miss_index_q == c[2:0]);
     assign expected_symbol  = ctx_seen_q[c] ? ctx_last_symbol_q[c] + 4'd1 : ctx_start_symbol_q[c];
-    assign symbol_gap       = start_hit[c] && (sym_start_symbol != expected_symbol);
-    assign symbol_closes    = start_hit[c]
+    assign symbol_gap       = accept_hit[c] && (lookup_symbol != expected_symbol);
+    assign symbol_closes    = accept_hit[c]
                             && ({1'b0, ctx_repetition_q[c]} == ctx_repetitions_q[c] - 6'd1)
-                            && ({1'b0, sym_start_symbol} == ctx_end_symbol_q[c] - 5'd1);
+                            && ({1'b0, lookup_symbol} == ctx_end_symbol_q[c] - 5'd1);
     assign repetition_short = !ctx_seen_q[c] || ({1'b0, ctx_last_symbol_q[c]} != ctx_end_symbol_q[c] - 5'd1)
                             || (best_repetition != ctx_repetition_q[c] + 5'd1);
 
@@ -711,9 +711,9 @@
     always_ff @(posedge clk) begin
       if (allocate || move) begin
         ctx_seen_q[c] <= 1'b0;
-      end else if (start_hit[c]) begin
+      end else if (accept_hit[c]) begin
         ctx_seen_q[c]        <= 1'b1;
-        ctx_last_symbol_q[c] <= sym_start_symbol;
+        ctx_last_symbol_q[c] <= lookup_symbol;
       end
 
       if (allocate) begin
@@ -731,13 +731,12 @@
   end
 
   // SYMBOL LOOKUP
+  // A symbol is accepted when its FIRST beat is looked up, and it counts as
+  // in flight from then on, so its context stays until the symbol is gone.
   always_comb begin
-    lookup_hit          = 1'b0;
-    lookup_ctx          = '0;
-    lookup_re_count     = '0;
-    lookup_sequence_id  = '0;
-    lookup_ns           = '0;
-    lookup_window_start = '0;
+    lookup_hit = 1'b0;
+    lookup_ctx = '0;
+    lookup_ns  = '0;
     for (int c = 7; c >= 0; c--) begin
       if ((ctx_state_q[c] == CTX_OPEN)
           && (ctx_entry_q[c] == lookup_entry)
@@ -745,12 +744,24 @@
           && (lookup_symbol >= ctx_start_symbol_q[c])
           && ({1'b0, lookup_symbol} < ctx_end_symbol_q[c])
           && (!ctx_seen_q[c] || lookup_symbol > ctx_last_symbol_q[c])) begin
-        lookup_hit          = 1'b1;
-        lookup_ctx          = 3'(c);
-        lookup_re_count     = ctx_re_count_q[c];
-        lookup_sequence_id  = ctx_sequence_id_q[c];
-        lookup_ns           = ctx_ns_q[c];
-        lookup_window_start = ctx_window_start_q[c];
+        lookup_hit = 1'b1;
+        lookup_ctx = 3'(c);
+        lookup_ns  = ctx_ns_q[c];
+      end
+    end
+  end
+
+  // The fields that a symbol start reads stay fixed while the context has a
+  // symbol in flight
+  always_comb begin
+    start_re_count     = '0;
+    start_sequence_id  = '0;
+    start_window_start = '0;
+    for (int c = 0; c < 8; c++) begin
+      if (start_ctx == c[2:0]) begin
+        start_re_count     = ctx_re_count_q[c];
+        start_sequence_id  = ctx_sequence_id_q[c];
+        start_window_start = ctx_window_start_q[c];
       end
     end
   end
@@ -912,6 +923,7 @@
     assign context_busy[c] = (ctx_state_q[c] != CTX_FREE);
   end
 
+  assign eval_start    = (state_q == S_IDLE) && doorbell_req && aclken_q;
   assign eval_busy     = eval_busy_q;
   assign table_index   = table_index_q;
   assign scan_start    = scan_start_q;
@@ -921,4 +933,16 @@
   assign miss_count    = miss_count_q;
   assign abandon_count = abandon_count_q;
 
+  // CHECKS
+  // A beat is looked up outside an evaluation or in its first step, which
+  // changes no context.
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      assert (!lookup_valid || state_q == S_IDLE || (state_q == S_MISS_DIFF && miss_index_q == 3'd0));
+      for (int c = 0; c < 8; c++) begin
+        assert (!(accept_hit[c] && ctx_in_flight_q[c] == 3'd7));
+      end
+    end
+  end
+
 endmodule
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -75,6 +75,19 @@
   high. An AXI reset aimed at an evaluation is driven a stated number of
   cycles later (``axi reset`` lines), and ``re_ready`` shows when the
   evaluation ended (``evaluation from`` lines).
+- A doorbell can be written while a burst of beats is offered, the first
+  so that the port takes it a given number of edges after the edge T of
+  the write's address and data handshake (``write`` lines, in ``T+k``
+  form). The bench learns T one sample ahead, so T+1 is the earliest aim.
+  A beat that the port takes with ``re_ready`` high comes ahead of the
+  evaluation, so the model takes it before the doorbell. The line also
+  gives the last edge after T with ``re_ready`` high.
+- In a burst with the prompt flag, every FIRST beat must be taken at the
+  first edge at which it is offered, with ``re_valid`` and ``re_ready``
+  high (``beat`` lines).
+- A result held for a symbol in the IFFT must rise at least 1,280 cycles
+  after the last beat of the burst, the five passes of 256 butterflies
+  issued one a cycle (``held result`` lines).
 
 The timed checks were seen to fail on scratch copies of the scheduler that
 were never kept. A clear that wins over an event in its cycle fails the two
@@ -83,7 +96,10 @@
 stopped each fail ``axi_reset``. A counter without saturation fails the
 ``ABANDON_COUNT`` reads of ``irq_counters``. A ``DROP_COUNT`` of entry 16
 with bit 11 stuck at 0, one of the mutants in sign-off's draw, fails the
-reads of ``low_bits``.
+reads of ``low_bits``. Every first-beat case at the end of ``backpressure``
+but the first beat at T+4 fails on RTL that looks up a FIRST beat only once
+the evaluation after it has ended. A first beat aimed at T+0 or at T+7, and a doorbell written
+while ``re_ready`` is low, each fail the aimed write.
 
 The clock period comes from ``+period_ns``. ``aclken`` is high in every
 other cycle, and ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.
@@ -145,9 +161,17 @@
               later as control; ``ABANDON_COUNT`` driven to 65,535 and
               held there.
 backpressure  ``res_ready`` low for 6,000 cycles at a time with the queue   Result word, RE
-              full, then random; RE gaps and bursts; stray beats outside a  intake
-              symbol, an unknown tag, an abandoned symbol and a repeated
-              one.
+              full, then random; RE gaps and bursts; stray beats outside a  intake,
+              symbol, an unknown tag, an abandoned symbol and a repeated    Occasion
+              one. After a core reset, the first beat of repetition 0       contexts,
+              taken at T+5, then at T+4, after the handshake edge T of the  Evaluation
+              doorbell that moves its context on; a one-beat symbol
+              waiting for a bank set while a doorbell moves its context to
+              repetition 1; the last symbols of two occasions taken ahead
+              of a doorbell past both deadlines; symbol 1 taken behind
+              symbol 0 ahead of a doorbell that drops the last repetition,
+              and ahead of one that misses the context. Prints the last
+              edge after T with ``re_ready`` high.
 registers     INFO, CONTROL and IRQ_ENABLE; unlisted addresses and          Registers,
               strobes; every refusal of word 0 and its boundaries, N_RE of  Requests that meet
               1,024 taken and 1,026 refused at COMB 6; words 1 to 3 and
@@ -256,7 +280,8 @@
 irq_counters (m64)     834,210    170    0      0      0
 =====================  =========  =====  =====  =====  =====
 
-Two or more words are held only in ``backpressure``, ``entries`` and ECO 2's
+The table is of the bench before its first-beat cases, which make
+``backpressure`` 72,781 cycles long. Two or more words are held only in ``backpressure``, ``entries`` and ECO 2's
 ``core_reset``. In ``backpressure`` the queue is full twice, for about 800
 and 474 cycles, and no result is offered while it is full.
 
--- a/tb/grasse_prs_tb.sv
+++ b/tb/grasse_prs_tb.sv
@@ -22,6 +22,8 @@
   localparam logic [7:0] OP_AXI_RESET_AT = 8'h10;
   localparam logic [7:0] OP_EVAL_SPAN   = 8'h11;
   localparam logic [7:0] OP_CHECK       = 8'h12;  // a read named in the log; its name follows in arg3 words
+  localparam logic [7:0] OP_WRITE_BEATS = 8'h13;  // a write with beats aimed after its handshake
+  localparam logic [7:0] OP_RESULT_HELD = 8'h14;
 
   // LIMITS AND FIGURES
   // Latency counts to the last accumulator write, which the ports show only
@@ -160,7 +162,10 @@
   longint       write_start_cycle;     // awvalid of the last write driven
   longint       write_response_cycle;  // first cycle with its bvalid high
   longint       bvalid_rise;
+  longint       write_taken_cycle;     // edge of the last write's address and data handshake
+  bit           write_taken_ready;     // re_ready at that edge
   longint       beats_start_cycle;     // edge that took the first beat of the last burst
+  longint       beats_end_cycle;       // edge that took its last beat
   longint       res_rise [$];          // first cycles of res_valid high
   longint       ready_fall [$];        // first cycles of re_ready low
   longint       ready_rise [$];        // first cycles of re_ready high
@@ -451,6 +456,13 @@
       end
 
       // beat is taken at the coming edge
+      if (re_tag[15] && flags[3]) begin
+        if (waited == 0 && re_valid === 1'b1)
+          $display("beat %0d, tag %h: re_valid and re_ready high at edge %0d", index, re_tag, cycle + 1);
+        else
+          fail($sformatf("beat %0d, tag %h: offered for edge %0d, taken at edge %0d", index, re_tag,
+                         cycle + 1 - waited, cycle + 1));
+      end
       if (re_tag[15]) begin
         if (flags[0]) begin
           symbol_time.push_back(cycle + 1);
@@ -464,6 +476,7 @@
         first_of_command = 1'b0;
       end
       if (index == first) beats_start_cycle = cycle + 1;
+      beats_end_cycle = cycle + 1;
       at_drive();
       re_valid = 1'b0;
       in_burst++;
@@ -499,6 +512,10 @@
       at_sample();
       if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
       if (s_axi_wvalid && s_axi_wready) data_done = 1'b1;
+      if (address_done && data_done) begin
+        write_taken_cycle = cycle + 1;
+        write_taken_ready = re_ready === 1'b1;
+      end
       axi_drive();
       if (address_done) s_axi_awvalid = 1'b0;
       else              s_axi_awvalid = 1'b1;
@@ -704,6 +721,57 @@
              taken, fall, rise, rise - taken, rise - fall);
   endtask
 
+  // WRITE WITH AIMED BEATS
+  // The first beat is offered so that the port takes it offset edges after
+  // the edge T of the write's handshake, which the bench learns one sample
+  // ahead, so offset must be 1 or more. The last edge after T with re_ready
+  // high is printed as T+k, since a beat taken there still comes ahead of
+  // the evaluation that the write starts.
+  task automatic write_beats(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                             input logic [1:0] response, input int first, input int count, input int offset);
+    longint taken;
+    longint fall;
+    string  offered;
+    write_taken_cycle = -1;
+    fork
+      axi_write(address, data, strobe, response, 0, 0, 1'b1);
+      if (count > 0) begin
+        do at_drive(); while (write_taken_cycle < 0 || cycle < write_taken_cycle + offset - 1);
+        if (cycle != write_taken_cycle + offset - 1)
+          fail($sformatf("write %h: handshake at edge %0d, too late for a beat at T+%0d", address,
+                         write_taken_cycle, offset));
+        send_beats(first, count, 1 << 3, 0, 1, 0);  // FIRST beats taken when offered
+      end
+    join
+    taken = write_taken_cycle;
+    if (count > 0 && beats_start_cycle != taken + offset)
+      fail($sformatf("write %h: first beat taken at edge T+%0d, aimed at T+%0d", address,
+                     beats_start_cycle - taken, offset));
+    offered = count > 0 ? $sformatf("first beat taken at T+%0d", beats_start_cycle - taken) : "no beats offered";
+    if (!write_taken_ready) begin
+      fail($sformatf("write %h: re_ready low at the handshake edge %0d", address, taken));
+    end else begin
+      wait_edge(1, taken - 1, "re_ready fall", fall);
+      if (fall >= 0)
+        $display("write %h = %h: handshake at edge %0d (T), %s, re_ready high up to edge T+%0d and low at T+%0d",
+                 address, data, taken, offered, fall - taken, fall - taken + 1);
+    end
+  endtask
+
+  // A result held for a symbol still in the IFFT: its res_valid, the first
+  // since the last write, rises at least cycles after the last beat
+  task automatic result_held(input int cycles);
+    longint rise;
+    wait_edge(0, write_start_cycle, "res_valid", rise);
+    if (rise >= 0) begin
+      $display("held result: last beat at edge %0d, res_valid from cycle %0d, %0d cycles later, at least %0d expected",
+               beats_end_cycle, rise, rise - beats_end_cycle, cycles);
+      if (rise - beats_end_cycle < cycles)
+        fail($sformatf("result left %0d cycles after the last beat, not held for %0d", rise - beats_end_cycle,
+                       cycles));
+    end
+  endtask
+
   // GLOBAL WATCHDOG
   initial begin
     wait (watchdog_cycles > 0);
@@ -796,7 +864,10 @@
     write_start_cycle    = 0;
     write_response_cycle = 0;
     bvalid_rise          = 0;
+    write_taken_cycle    = 0;
+    write_taken_ready    = 1'b0;
     beats_start_cycle    = 0;
+    beats_end_cycle      = 0;
     interrupted_doorbell = 0;
     for (int i = 0; i < SCRIPT_WORDS; i++) script[i] = {OP_END, 120'd0};
 
@@ -898,6 +969,8 @@
         OP_AIM_CHECK: check_aim(arg1);
         OP_AXI_RESET_AT: axi_reset_at(arg1, arg2, arg3[15:0], arg3[31:16]);
         OP_EVAL_SPAN: eval_span(arg0[0]);
+        OP_WRITE_BEATS: write_beats(arg0[11:0], arg1, arg0[15:12], arg0[17:16], arg2, arg3[15:0], arg3[23:16]);
+        OP_RESULT_HELD: result_held(arg1);
         OP_END: finish_run(arg1);
         default: begin
           $display("BENCH FAIL unknown opcode %h at %0d", opcode, pc);
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -36,11 +36,14 @@
 OP_AXI_RESET_AT = 0x10
 OP_EVAL_SPAN = 0x11
 OP_CHECK = 0x12
+OP_WRITE_BEATS = 0x13
+OP_RESULT_HELD = 0x14
 
 # BEATS FLAGS
 TIMED = 1 << 0
 STEADY = 1 << 1
 LATENCY = 1 << 2
+PROMPT = 1 << 3  # every FIRST beat taken at the first edge it is offered at
 
 # Cycles from an event to the first cycle of res_valid high. A result word
 # enters the queue one cycle before res_valid. A dropped last repetition
@@ -187,6 +190,32 @@
         self.command(OP_EVAL_SPAN, int(interrupted))
         self.cost += 2000
 
+    # The port takes the first beat offset edges after the doorbell's
+    # handshake, with re_ready high, so the beat comes ahead of the
+    # evaluation and the model takes it first. Its other beats follow the
+    # evaluation.
+    def aimed_doorbell(self, slot, beats=(), offset=1):
+        """A doorbell with beats offered from a chosen edge after its handshake."""
+        self.sync()
+        self.write(prs.IRQ_STATUS, prs.IRQ_EVAL_DONE)
+        if beats:
+            self.model.beat(*beats[0])
+        response = self.model.write(prs.DOORBELL, slot)
+        first = len(self.beats)
+        for number, (tag, res4) in enumerate(beats):
+            if number:
+                self.model.beat(tag, res4)
+            self.beats.append(tag << 128 | prs.beat_data(res4))
+        self.command(OP_WRITE_BEATS, prs.DOORBELL | 0xF << 12 | response << 16, slot, first,
+                     len(beats) | offset << 16)
+        self.poll(prs.IRQ_STATUS, prs.IRQ_EVAL_DONE, prs.IRQ_EVAL_DONE)
+        self.cost += COST_DOORBELL + 2 * len(beats) + COST_SYMBOL
+
+    def result_held(self, cycles):
+        """The next result leaves no earlier than cycles after the last beat."""
+        self.command(OP_RESULT_HELD, 0, cycles)
+        self.cost += cycles + 2000
+
     # FIRMWARE STEPS
     def load_twiddles(self, words=None):
         self.write(prs.TW_INDEX, 0)
@@ -950,7 +979,7 @@
 
 
 def run_backpressure():
-    """Result backpressure, RE gaps and bursts, abandon and discarded beats."""
+    """Result backpressure, RE gaps and bursts, abandon and discarded beats, first beats ahead of an evaluation."""
     case = prepare("backpressure", strict_order=True)
     for index in range(6):
         case.set_entry(index, entry(layer=index % 4, priority=index, start_symbol=1 + index, num_symbols=1,
@@ -988,6 +1017,10 @@
     case.symbol(6, 30, 10)
     for index in range(6):
         case.occasion_symbols(index, 30)
+    case.wait_results()
+
+    # first beats taken just ahead of an evaluation
+    intake_order(case)
     case.res_ready(0)
     case.check_status()
     return case
@@ -1402,6 +1435,128 @@
     return case
 
 
+# INTAKE ORDER
+# A symbol that a missed context accepted leaves the IFFT no earlier than its
+# five passes of 256 butterflies, one issued a cycle, after its last beat.
+IFFT_ISSUES = 5 * 256
+
+
+def full_scale_beats(case, index, slot, symbol):
+    """One symbol of random REs over the whole 16-bit range."""
+    count = prs.n_re(case.fields[index])
+    res = [(case.random.randint(-32768, 32767), case.random.randint(-32768, 32767)) for _ in range(count)]
+    return [(prs.make_tag(number == 0, index, symbol, slot), res4)
+            for number, res4 in enumerate(prs.symbol_beats(res))]
+
+
+def result_of(case, index, start_slot):
+    """The fields of the model's last word for an entry and start slot."""
+    words = [prs.result_fields(word) for word in case.model.results()]
+    return [word for word in words if (word["entry"], word["start_slot"]) == (index, start_slot)][-1]
+
+
+def intake_order(case):
+    """FIRST beats that the port takes just ahead of an evaluation, matched to the contexts as they stood."""
+    case.core_reset()
+    for index in range(1, 7):
+        case.disable(index)
+
+    # the first beat of repetition 0 taken at T+5, then at T+4, after the
+    # handshake edge T of the doorbell that moves the context on
+    case.set_entry(0, entry(layer=0, priority=0, repetitions=2, start_symbol=0, num_symbols=1, comb=WHOLE_COMB,
+                            comb_offset=0, period=20, slot_offset=0, deadline=3, prb_count=WHOLE_PRB))
+    for slot, offset in ((80, 5), (100, 4)):
+        case.aimed_doorbell(slot)
+        case.aimed_doorbell(slot + 1, full_scale_beats(case, 0, slot, 0), offset)
+        case.send(full_scale_beats(case, 0, slot + 1, 0))
+        case.wait_results()
+        word = result_of(case, 0, slot)
+        assert not word["partial"] and not word["missed"]
+    case.check_read(prs.ABANDON_COUNT, 0, 0xFFFF, "ABANDON_COUNT 0 after first beats at T+5 and T+4")
+    case.check_status()
+
+    # a one-beat symbol waits for a bank set while the next doorbell moves
+    # its context to repetition 1
+    case.core_reset()
+    case.set_entry(0, entry(layer=0, priority=0, repetitions=2, start_symbol=0, num_symbols=2, comb=12,
+                            prb_count=4, period=10, slot_offset=0, deadline=3))
+    case.doorbell(10)
+    case.send(case.symbol_beats(0, 10, 0) + case.symbol_beats(0, 10, 1), flags=PROMPT)
+    case.doorbell(11, sync=False)
+    case.occasion_symbols(0, 11)
+    case.wait_results()
+    word = result_of(case, 0, 10)
+    assert not word["partial"] and not word["missed"]
+    case.check_status()
+
+    # the last symbols of two occasions taken, the second waiting for a bank
+    # set, then a doorbell past both deadlines
+    case.core_reset()
+    for index in (0, 1):
+        case.set_entry(index, entry(layer=index, repetitions=1, start_symbol=12, num_symbols=1, comb=12, prb_count=4,
+                                    period=100, slot_offset=10, deadline=1))
+    case.doorbell(10)
+    case.send(case.symbol_beats(1, 10, 12) + case.symbol_beats(0, 10, 12), flags=PROMPT)
+    case.disable(0)
+    case.disable(1)
+    case.doorbell(12, sync=False)
+    case.check_read(prs.MISS_COUNT, 0, 0xFFFF, "MISS_COUNT 0, both contexts closed ahead of the doorbell")
+    case.wait_results()
+    for index in (0, 1):
+        word = result_of(case, index, 10)
+        assert not word["partial"] and not word["missed"]
+    case.check_status()
+
+    # symbol 1 taken behind symbol 0, then its last repetition dropped, or
+    # the context missed at a later doorbell
+    case.set_entry(1, entry(layer=0, priority=0, repetitions=1, start_symbol=0, num_symbols=1, comb=WHOLE_COMB,
+                            prb_count=WHOLE_PRB, period=100, slot_offset=11, deadline=5))
+    for slot, deadline, doorbell in ((10, 4, 11), (110, 2, 113)):
+        case.core_reset()
+        case.set_entry(0, entry(layer=0, priority=5, repetitions=2, start_symbol=0, num_symbols=2, comb=WHOLE_COMB,
+                                prb_count=WHOLE_PRB, period=100, slot_offset=10, deadline=deadline))
+        case.doorbell(slot)
+        second = case.symbol_beats(0, slot, 1)
+        case.send(case.symbol_beats(0, slot, 0) + second[:1], flags=PROMPT)
+        case.doorbell(doorbell, sync=False)
+        case.send(second[1:])
+        if doorbell == 11:
+            case.occasion_symbols(1, 11)
+            case.wait_results()
+            word = result_of(case, 0, slot)
+            assert word["partial"] and not word["missed"] and word["peak_power"]
+        else:
+            case.result_held(IFFT_ISSUES)
+            case.check_read(prs.MISS_COUNT, 1, 0xFFFF, "MISS_COUNT 1, the context missed at slot 113")
+            case.wait_results()
+            word = result_of(case, 0, slot)
+            assert word["partial"] and word["missed"]
+        case.check_status()
+
+    # the only symbol of a closing context abandoned by a first beat taken at
+    # T+5 while every context is busy: the evaluation finds that context free
+    case.core_reset()
+    for index in range(len(case.model.entries)):
+        if case.model.entries[index].valid:
+            case.disable(index)
+    case.set_entry(0, entry(layer=0, priority=0, repetitions=1, start_symbol=0, num_symbols=1, comb=WHOLE_COMB,
+                            prb_count=WHOLE_PRB, period=100, slot_offset=10, deadline=50))
+    for index in range(2, 9):
+        case.set_entry(index, entry(layer=0, repetitions=1, start_symbol=index, num_symbols=1, comb=12, prb_count=4,
+                                    period=100, slot_offset=10, deadline=50, sequence_id=100 + index))
+    case.set_entry(1, entry(layer=1, repetitions=1, start_symbol=9, num_symbols=1, comb=12, prb_count=4,
+                            period=100, slot_offset=11, deadline=5, sequence_id=61))
+    case.doorbell(10)
+    case.send(case.symbol_beats(0, 10, 0)[:8])
+    case.aimed_doorbell(11, [(prs.make_tag(True, 20, 0, 11), [(0, 0)] * 4)], 5)
+    case.occasion_symbols(1, 11)
+    case.wait_results()
+    word = result_of(case, 1, 11)
+    assert word["context"] == 0 and not word["partial"] and not word["missed"]
+    case.check_read(prs.DROP_COUNT_BASE + 4, 0, 0xFFFF, "DROP_COUNT[1] 0, context 0 freed by the abandon at T+5")
+    case.check_status()
+
+
 RUNS = [run_workload, run_latency, run_priority, run_repetitions, run_core_reset, run_axi_reset,
         run_irq_counters, run_backpressure, run_registers, run_slot_wrap, run_entries, run_low_bits]
 
