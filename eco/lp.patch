Power patch of the low-power layout (release 1.4), on the RTL of release 1.1.
The function at the ports is that of release 1.1; the reason of each change
is a row of the power table of release 1.1 (runs/lp.rst, "Measure before
changing", run rel13_eco1_whole).

- SRAM clock gates (prs_sram_256x32.sv, prs_sram_256x128.sv, grasse_prs.sv):
  the SRAMs' Liberty part is 30.2 mW, 28.6 mW of it on the clock pins, which
  draw 1.345 pJ on every edge at access duties of 4.2% (accumulator) to 76.8%
  (banks, twiddle). Each macro's clock runs through a gate opened by its
  ce_in; test_mode holds the gate open in test.
- Twiddle read on index change (prs_ifft_ctrl.sv): the twiddle RAM is read at
  76.8% duty, and pass 1 reads index 0 for all of its 256 butterflies. An
  issue whose index is the one last read leaves the RAM idle and keeps the
  captured word. A load clears the held index.
- Clock gates for wide enables kept on multiplexers (prs_scheduler.sv,
  prs_ifft_ctrl.sv): 2,525 flops on the free clock drew 3.51 mW, 2.17 mW of
  it in the scheduler, whose context fields and drop counters change only on
  an allocation, a move or a drop. Their registers get gates of their own,
  as do the IFFT's symbol fields, issue tag, bank addresses and twiddle load
  word. The context fields become registers of each context, so that no
  array is written under more than one clock.

diff -ruN a/rtl/grasse_prs.sv b/rtl/grasse_prs.sv
--- a/rtl/grasse_prs.sv
+++ b/rtl/grasse_prs.sv
@@ -487,43 +487,47 @@
   // IFFT BANKS
   for (genvar lane = 0; lane < 4; lane++) begin : u_bank_a
     prs_sram_256x32 u_sram (
-      .clk        (clk),
-      .enable     (bank_a_enable[lane]),
-      .write      (bank_a_write[lane]),
-      .address    (bank_a_address[lane]),
-      .write_data (bank_a_write_data[lane]),
-      .read_data  (bank_a_read_data[lane])
+      .clk         (clk),
+      .test_enable (test_mode),
+      .enable      (bank_a_enable[lane]),
+      .write       (bank_a_write[lane]),
+      .address     (bank_a_address[lane]),
+      .write_data  (bank_a_write_data[lane]),
+      .read_data   (bank_a_read_data[lane])
     );
   end
 
   for (genvar lane = 0; lane < 4; lane++) begin : u_bank_b
     prs_sram_256x32 u_sram (
-      .clk        (clk),
-      .enable     (bank_b_enable[lane]),
-      .write      (bank_b_write[lane]),
-      .address    (bank_b_address[lane]),
-      .write_data (bank_b_write_data[lane]),
-      .read_data  (bank_b_read_data[lane])
+      .clk         (clk),
+      .test_enable (test_mode),
+      .enable      (bank_b_enable[lane]),
+      .write       (bank_b_write[lane]),
+      .address     (bank_b_address[lane]),
+      .write_data  (bank_b_write_data[lane]),
+      .read_data   (bank_b_read_data[lane])
     );
   end
 
   // TWIDDLE AND ACCUMULATOR RAMS
   prs_sram_256x128 u_twiddle (
-    .clk        (clk),
-    .enable     (twiddle_enable),
-    .write      (twiddle_write),
-    .address    (twiddle_address),
-    .write_data (twiddle_write_data),
-    .read_data  (twiddle_read_data)
+    .clk         (clk),
+    .test_enable (test_mode),
+    .enable      (twiddle_enable),
+    .write       (twiddle_write),
+    .address     (twiddle_address),
+    .write_data  (twiddle_write_data),
+    .read_data   (twiddle_read_data)
   );
 
   prs_sram_256x128 u_acc (
-    .clk        (clk),
-    .enable     (acc_enable),
-    .write      (acc_write),
-    .address    (acc_address),
-    .write_data (acc_write_data),
-    .read_data  (acc_read_data)
+    .clk         (clk),
+    .test_enable (test_mode),
+    .enable      (acc_enable),
+    .write       (acc_write),
+    .address     (acc_address),
+    .write_data  (acc_write_data),
+    .read_data   (acc_read_data)
   );
 
   // PASS-THROUGH
diff -ruN a/rtl/prs_ifft_ctrl.sv b/rtl/prs_ifft_ctrl.sv
--- a/rtl/prs_ifft_ctrl.sv
+++ b/rtl/prs_ifft_ctrl.sv
@@ -146,12 +146,28 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // CLOCK GATES
+  // Synthesis keeps the enables of the symbol's fields, the issue tag, the
+  // bank addresses and the twiddle load word on multiplexers, so these
+  // registers have gates of their own.
+  logic start_clk;
+  logic pending_clk;
+  logic issue_clk;
+  logic load_clk;
+
+  prs_clock_gate u_start_gate (
+    .clk         (clk),
+    .enable      (start_pending || start_now),
+    .test_enable (1'b0),
+    .gated_clk   (start_clk)
+  );
+
+  always_ff @(posedge start_clk) begin
     if (start_pending) begin
       ctx_q          <= pending_ctx_q;
       re_count_q     <= pending_re_count_q;
       window_start_q <= pending_window_start_q;
-    end else if (start_now) begin
+    end else begin
       ctx_q          <= intake_done_ctx;
       re_count_q     <= intake_done_re_count;
       window_start_q <= intake_done_window_start;
@@ -185,12 +201,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (intake_done && !start_now) begin
-      pending_ctx_q          <= intake_done_ctx;
-      pending_re_count_q     <= intake_done_re_count;
-      pending_window_start_q <= intake_done_window_start;
-    end
+  prs_clock_gate u_pending_gate (
+    .clk         (clk),
+    .enable      (intake_done && !start_now),
+    .test_enable (1'b0),
+    .gated_clk   (pending_clk)
+  );
+
+  always_ff @(posedge pending_clk) begin
+    pending_ctx_q          <= intake_done_ctx;
+    pending_re_count_q     <= intake_done_re_count;
+    pending_window_start_q <= intake_done_window_start;
   end
 
   assign intake_set_ready = !intake_active_q && !pending_q && (pass_q == 3'd0 || pass_q == 3'd5);
@@ -200,6 +221,8 @@
   logic [9:0] window_point;
   logic [3:0] issue_zero;
   logic [7:0] issue_twiddle;
+  logic       twiddle_read;        // the issue reads its twiddle word
+  logic       twiddle_held_q;      // twiddle_address_q was last read
 
   assign window_point = window_start_q + {2'd0, count_q};
 
@@ -241,6 +264,7 @@
   logic [7:0] scaled_butterfly_q;
   logic [1:0] scaled_rotation_q;
   logic [3:0] issue_zero_q, read_zero_q;
+  logic       issue_twiddle_read_q, read_twiddle_read_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -266,14 +290,24 @@
     end
   end
 
+  prs_clock_gate u_issue_gate (
+    .clk         (clk),
+    .enable      (issue),
+    .test_enable (1'b0),
+    .gated_clk   (issue_clk)
+  );
+
+  always_ff @(posedge issue_clk) begin
+    issue_tag_q          <= issue_tag;
+    issue_zero_q         <= issue_zero;
+    issue_twiddle_read_q <= twiddle_read;
+  end
+
   always_ff @(posedge clk) begin
-    if (issue) begin
-      issue_tag_q  <= issue_tag;
-      issue_zero_q <= issue_zero;
-    end
     if (issue_valid_q) begin
-      read_tag_q  <= issue_tag_q;
-      read_zero_q <= issue_zero_q;
+      read_tag_q          <= issue_tag_q;
+      read_zero_q         <= issue_zero_q;
+      read_twiddle_read_q <= issue_twiddle_read_q;
     end
     if (read_valid_q)
       capture_tag_q <= read_tag_q;
@@ -308,10 +342,10 @@
       capture_a_q <= bank_a_read_data;
     if (read_valid_q && read_tag_q.read_set)
       capture_b_q <= bank_b_read_data;
-    if (read_valid_q) begin
+    if (read_valid_q && read_twiddle_read_q)
       capture_twiddle_q <= twiddle_read_data[95:0];
-      capture_zero_q    <= read_zero_q;
-    end
+    if (read_valid_q)
+      capture_zero_q <= read_zero_q;
   end
 
   // DATAPATH
@@ -373,14 +407,25 @@
       end
     end
 
-    always_ff @(posedge clk) begin
+    logic address_clk;
+
+    prs_clock_gate u_address_gate (
+      .clk         (clk),
+      .enable      (intake_hit[set] || read_hit[set] || write_hit[set]),
+      .test_enable (1'b0),
+      .gated_clk   (address_clk)
+    );
+
+    always_ff @(posedge address_clk) begin
       if (intake_hit[set])
         bank_address_q[set] <= intake_write_address;
       else if (read_hit[set])
         bank_address_q[set] <= read_address;
-      else if (write_hit[set])
+      else
         bank_address_q[set] <= write_address;
+    end
 
+    always_ff @(posedge clk) begin
       if (intake_hit[set])
         bank_write_data_q[set] <= intake_write_data;
       else if (write_hit[set])
@@ -399,28 +444,46 @@
 
   // TWIDDLE PINS
   // A load takes the pins in place of an issue; bits 127:96 are stored as zero.
+  // An issue whose twiddle index is the one last read leaves the RAM idle, and
+  // its capture keeps the word of that read. A load clears the held index.
   logic        twiddle_enable_q;
   logic        twiddle_write_q;
   logic [7:0]  twiddle_address_q;
   logic [95:0] twiddle_write_data_q;
 
+  assign twiddle_read = issue && !(twiddle_held_q && issue_twiddle == twiddle_address_q);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       twiddle_enable_q <= 1'b0;
       twiddle_write_q  <= 1'b0;
+      twiddle_held_q   <= 1'b0;
     end else begin
-      twiddle_enable_q <= tw_write || issue;
+      twiddle_enable_q <= tw_write || twiddle_read;
       twiddle_write_q  <= tw_write;
+      if (tw_write)
+        twiddle_held_q <= 1'b0;
+      else if (issue)
+        twiddle_held_q <= 1'b1;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (tw_write) begin
-      twiddle_address_q    <= tw_index;
-      twiddle_write_data_q <= tw_data;
-    end else if (issue) begin
+    if (tw_write)
+      twiddle_address_q <= tw_index;
+    else if (twiddle_read)
       twiddle_address_q <= issue_twiddle;
-    end
+  end
+
+  prs_clock_gate u_load_gate (
+    .clk         (clk),
+    .enable      (tw_write),
+    .test_enable (1'b0),
+    .gated_clk   (load_clk)
+  );
+
+  always_ff @(posedge load_clk) begin
+    twiddle_write_data_q <= tw_data;
   end
 
   assign twiddle_enable     = twiddle_enable_q;
diff -ruN a/rtl/prs_scheduler.sv b/rtl/prs_scheduler.sv
--- a/rtl/prs_scheduler.sv
+++ b/rtl/prs_scheduler.sv
@@ -639,26 +639,76 @@
       end
     end
 
-    always_ff @(posedge clk) begin
-      if (allocate) begin
-        ctx_entry_q[c]        <= best_index_q;
-        ctx_re_count_q[c]     <= field_re_count;
-        ctx_sequence_id_q[c]  <= field_sequence_id_q;
-        ctx_window_start_q[c] <= field_window_start_q;
-        ctx_start_symbol_q[c] <= field_start_symbol_q;
-        ctx_end_symbol_q[c]   <= field_end_symbol;
-        ctx_repetitions_q[c]  <= field_repetitions_q;
-        ctx_fp_shift_q[c]     <= field_fp_shift_q;
-        ctx_start_slot_q[c]   <= start_slot_q;
-        ctx_deadline_q[c]     <= deadline_slot;
-      end
-
-      if (allocate || move) begin
-        ctx_slot_q[c]       <= slot_q[5:0];
-        ctx_ns_q[c]         <= ns_q;
-        ctx_repetition_q[c] <= best_repetition;
-      end
+    // FIELD CLOCK GATES
+    // Synthesis keeps these wide enables on multiplexers, so the fields that
+    // an allocation or a move loads have gates of their own.
+    logic allocate_clk;
+    logic update_clk;
+
+    prs_clock_gate u_allocate_gate (
+      .clk         (clk),
+      .enable      (allocate),
+      .test_enable (1'b0),
+      .gated_clk   (allocate_clk)
+    );
+
+    prs_clock_gate u_update_gate (
+      .clk         (clk),
+      .enable      (allocate || move),
+      .test_enable (1'b0),
+      .gated_clk   (update_clk)
+    );
+
+    // The fields are registers of the context, so that no array is written
+    // under more than one clock.
+    logic [4:0]  context_entry_q;
+    logic [10:0] context_re_count_q;
+    logic [11:0] context_sequence_id_q;
+    logic [9:0]  context_window_start_q;
+    logic [3:0]  context_start_symbol_q;
+    logic [4:0]  context_end_symbol_q;
+    logic [5:0]  context_repetitions_q;
+    logic [3:0]  context_fp_shift_q;
+    logic [16:0] context_start_slot_q;
+    logic [16:0] context_deadline_q;
+    logic [5:0]  context_slot_q;
+    logic [6:0]  context_ns_q;
+    logic [4:0]  context_repetition_q;
+
+    always_ff @(posedge allocate_clk) begin
+      context_entry_q        <= best_index_q;
+      context_re_count_q     <= field_re_count;
+      context_sequence_id_q  <= field_sequence_id_q;
+      context_window_start_q <= field_window_start_q;
+      context_start_symbol_q <= field_start_symbol_q;
+      context_end_symbol_q   <= field_end_symbol;
+      context_repetitions_q  <= field_repetitions_q;
+      context_fp_shift_q     <= field_fp_shift_q;
+      context_start_slot_q   <= start_slot_q;
+      context_deadline_q     <= deadline_slot;
+    end
+
+    always_ff @(posedge update_clk) begin
+      context_slot_q       <= slot_q[5:0];
+      context_ns_q         <= ns_q;
+      context_repetition_q <= best_repetition;
+    end
+
+    assign ctx_entry_q[c]        = context_entry_q;
+    assign ctx_re_count_q[c]     = context_re_count_q;
+    assign ctx_sequence_id_q[c]  = context_sequence_id_q;
+    assign ctx_window_start_q[c] = context_window_start_q;
+    assign ctx_start_symbol_q[c] = context_start_symbol_q;
+    assign ctx_end_symbol_q[c]   = context_end_symbol_q;
+    assign ctx_repetitions_q[c]  = context_repetitions_q;
+    assign ctx_fp_shift_q[c]     = context_fp_shift_q;
+    assign ctx_start_slot_q[c]   = context_start_slot_q;
+    assign ctx_deadline_q[c]     = context_deadline_q;
+    assign ctx_slot_q[c]         = context_slot_q;
+    assign ctx_ns_q[c]           = context_ns_q;
+    assign ctx_repetition_q[c]   = context_repetition_q;
 
+    always_ff @(posedge clk) begin
       if (allocate || move) begin
         ctx_seen_q[c] <= 1'b0;
       end else if (start_hit[c]) begin
@@ -811,14 +861,31 @@
     end
   end
 
+  // Each counter has a clock gate of its own, open in reset and on a count.
   for (genvar e = 0; e < NUM_ENTRIES; e++) begin : g_drop_count
-    always_ff @(posedge clk) begin
+    logic count_enable;
+    logic count_clk;
+
+    assign count_enable = !rst_n || (drop_event && best_index_q == e[4:0] && drop_count_q[e] != 16'hFFFF);
+
+    prs_clock_gate u_count_gate (
+      .clk         (clk),
+      .enable      (count_enable),
+      .test_enable (1'b0),
+      .gated_clk   (count_clk)
+    );
+
+    logic [15:0] count_q;
+
+    always_ff @(posedge count_clk) begin
       if (!rst_n) begin
-        drop_count_q[e] <= '0;
-      end else if (drop_event && best_index_q == e[4:0] && drop_count_q[e] != 16'hFFFF) begin
-        drop_count_q[e] <= drop_count_q[e] + 16'd1;
+        count_q <= '0;
+      end else begin
+        count_q <= count_q + 16'd1;
       end
     end
+
+    assign drop_count_q[e] = count_q;
     assign drop_count[16*e +: 16] = drop_count_q[e];
   end
 
diff -ruN a/rtl/prs_sram_256x128.sv b/rtl/prs_sram_256x128.sv
--- a/rtl/prs_sram_256x128.sv
+++ b/rtl/prs_sram_256x128.sv
@@ -1,6 +1,7 @@
 // Single-port 256 x 128 SRAM.
 module prs_sram_256x128 (
   input  logic         clk,
+  input  logic         test_enable,  // opens the clock gate in test mode
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   address,
@@ -8,8 +9,23 @@
   output logic [127:0] read_data
 );
 
+  // CLOCK GATE
+  // The macro's clock pin draws its energy on every edge, with or without
+  // an access, so its clock runs only in cycles with the enable set.
+  logic gate_enable;
+  logic macro_clk;
+
+  assign gate_enable = enable;
+
+  prs_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (gate_enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
@@ -17,4 +33,8 @@
     .rd_out  (read_data)
   );
 
+  // Sampled on both edges: an access seen at a rising edge must show as a
+  // rising macro clock before the next falling edge.
+  gate_open_on_access: assert property (@(clk) (!clk && enable) |=> $rose(macro_clk));
+
 endmodule
diff -ruN a/rtl/prs_sram_256x32.sv b/rtl/prs_sram_256x32.sv
--- a/rtl/prs_sram_256x32.sv
+++ b/rtl/prs_sram_256x32.sv
@@ -1,6 +1,7 @@
 // Single-port 256 x 32 SRAM bank.
 module prs_sram_256x32 (
   input  logic        clk,
+  input  logic        test_enable,  // opens the clock gate in test mode
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -8,8 +9,23 @@
   output logic [31:0] read_data
 );
 
+  // CLOCK GATE
+  // The macro's clock pin draws its energy on every edge, with or without
+  // an access, so its clock runs only in cycles with the enable set.
+  logic gate_enable;
+  logic macro_clk;
+
+  assign gate_enable = enable;
+
+  prs_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (gate_enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
@@ -17,4 +33,8 @@
     .rd_out  (read_data)
   );
 
+  // Sampled on both edges: an access seen at a rising edge must show as a
+  // rising macro clock before the next falling edge.
+  gate_open_on_access: assert property (@(clk) (!clk && enable) |=> $rose(macro_clk));
+
 endmodule
