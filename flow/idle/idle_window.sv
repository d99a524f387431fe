// Opens the dump for a window of cycles, counts the port traffic in it and ends the run.
module idle_window (
  input logic   clk,
  input longint cycle,
  input logic   rst_n,
  input logic   s_axi_aresetn,
  input logic   axi_valid,
  input logic   re_valid,
  input logic   res_valid,
  input logic   pt_in_valid,
  input logic   scan_en,
  input logic   test_mode,
  input int     received,
  input int     expected_count
);

  import "DPI-C" function void idle_dump_start();
  import "DPI-C" function void idle_dump_stop();

  longint first;
  longint last;
  longint axi_cycles   = 0;
  longint re_cycles    = 0;
  longint res_cycles   = 0;
  longint pt_cycles    = 0;
  longint reset_cycles = 0;
  longint test_cycles  = 0;

  // DUMP
  // Opened at the rising edge that starts cycle first, so that edge is not
  // counted, and closed at the one that ends cycle last, which is.
  initial begin
    if (!$value$plusargs("idle_first=%d", first) || !$value$plusargs("idle_last=%d", last) || first < 1
        || last < first) begin
      $display("IDLE DUMP FAIL no window given (+idle_first, +idle_last)");
      $finish;
    end
    wait (cycle == first);
    idle_dump_start();
    wait (cycle == last + 1);
    idle_dump_stop();
    $display("IDLE DUMP %0d %0d cycles %0d axi %0d re %0d res %0d pt %0d reset %0d test %0d results %0d of %0d",
             first, last, last - first + 1, axi_cycles, re_cycles, res_cycles, pt_cycles, reset_cycles,
             test_cycles, received, expected_count);
    $finish;
  end

  // PORT TRAFFIC
  always @(negedge clk)
    if (cycle >= first && cycle <= last) begin
      if (axi_valid)                axi_cycles++;
      if (re_valid)                 re_cycles++;
      if (res_valid)                res_cycles++;
      if (pt_in_valid)              pt_cycles++;
      if (!rst_n || !s_axi_aresetn) reset_cycles++;
      if (scan_en || test_mode)     test_cycles++;
    end

endmodule

bind grasse_prs_tb idle_window u_idle_window (
  .clk            (clk),
  .cycle          (cycle),
  .rst_n          (rst_n),
  .s_axi_aresetn  (s_axi_aresetn),
  .axi_valid      (s_axi_awvalid | s_axi_wvalid | s_axi_arvalid | s_axi_bvalid | s_axi_rvalid),
  .re_valid       (re_valid),
  .res_valid      (res_valid),
  .pt_in_valid    (pt_in_valid),
  .scan_en        (scan_en),
  .test_mode      (test_mode),
  .received       (received),
  .expected_count (expected_count)
);
