Memory patch of the derivative grasse_prs_m64, on the RTL of the low-power
layout (release 1.4.1, eco/lp.patch on release 1.1). The function at the
ports is that of release 1.4.1 (doc/microarchitecture.rst, Derivative
grasse_prs_m64).

- prs_sram_256x128.sv: the twiddle RAM and the accumulator RAM are each two
  fakeram_256x64, word bits 63:0 in the low half and 127:64 in the high
  half, with a chip enable, a write enable and a clock gate for each half.
  Every access of both RAMs uses the whole word, so both halves open
  together. The wrapper's ports, and so every unit, are unchanged.

diff -ruN a/rtl/prs_sram_256x128.sv b/rtl/prs_sram_256x128.sv
--- a/rtl/prs_sram_256x128.sv	2026-12-24 04:39:29.101415387 +0000
+++ b/rtl/prs_sram_256x128.sv	2026-12-24 04:39:29.105915452 +0000
@@ -1,7 +1,8 @@
-// Single-port 256 x 128 SRAM.
+// Single-port 256 x 128 SRAM, built from two 256 x 64 SRAMs: the low half
+// holds word bits 63:0 and the high half bits 127:64.
 module prs_sram_256x128 (
   input  logic         clk,
-  input  logic         test_enable,  // opens the clock gate in test mode
+  input  logic         test_enable,  // opens the clock gates in test mode
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   address,
@@ -9,32 +10,60 @@
   output logic [127:0] read_data
 );
 
-  // CLOCK GATE
-  // The macro's clock pin draws its energy on every edge, with or without
-  // an access, so its clock runs only in cycles with the enable set.
-  logic gate_enable;
-  logic macro_clk;
+  // HALF ENABLES
+  // Every access of the twiddle and accumulator RAMs uses the whole word
+  // (doc/microarchitecture.rst, Derivative grasse_prs_m64), so both halves
+  // open together; each has its own enable, write and clock gate.
+  logic enable_low;
+  logic enable_high;
+  logic write_low;
+  logic write_high;
+
+  assign enable_low  = enable;
+  assign enable_high = enable;
+  assign write_low   = write;
+  assign write_high  = write;
+
+  // CLOCK GATES
+  logic macro_clk_low;
+  logic macro_clk_high;
 
-  assign gate_enable = enable;
+  prs_clock_gate u_clock_gate_low (
+    .clk         (clk),
+    .enable      (enable_low),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk_low)
+  );
 
-  prs_clock_gate u_clock_gate (
+  prs_clock_gate u_clock_gate_high (
     .clk         (clk),
-    .enable      (gate_enable),
+    .enable      (enable_high),
     .test_enable (test_enable),
-    .gated_clk   (macro_clk)
+    .gated_clk   (macro_clk_high)
+  );
+
+  // HALVES
+  fakeram_256x64 u_macro_low (
+    .clk     (macro_clk_low),
+    .ce_in   (enable_low),
+    .we_in   (write_low),
+    .addr_in (address),
+    .wd_in   (write_data[63:0]),
+    .rd_out  (read_data[63:0])
   );
 
-  fakeram_256x128 u_macro (
-    .clk     (macro_clk),
-    .ce_in   (enable),
-    .we_in   (write),
+  fakeram_256x64 u_macro_high (
+    .clk     (macro_clk_high),
+    .ce_in   (enable_high),
+    .we_in   (write_high),
     .addr_in (address),
-    .wd_in   (write_data),
-    .rd_out  (read_data)
+    .wd_in   (write_data[127:64]),
+    .rd_out  (read_data[127:64])
   );
 
   // Sampled on both edges: an access seen at a rising edge must show as a
-  // rising macro clock before the next falling edge.
-  gate_open_on_access: assert property (@(clk) (!clk && enable) |=> $rose(macro_clk));
+  // rising clock at each half before the next falling edge.
+  gate_open_on_access_low:  assert property (@(clk) (!clk && enable) |=> $rose(macro_clk_low));
+  gate_open_on_access_high: assert property (@(clk) (!clk && enable) |=> $rose(macro_clk_high));
 
 endmodule
