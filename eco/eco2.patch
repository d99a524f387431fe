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
 
