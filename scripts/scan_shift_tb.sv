`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  logic               clk;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;
  logic [CHAINS-1:0]  lfsr [CHAINS];
  int                 shift_cycles;
  int                 trace;

  grasse_prs dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .aclken        (1'b0),
    .re_valid      (1'b0),
    .re_ready      (),
    .re_data       ('0),
    .re_tag        ('0),
    .pt_in_valid   (1'b0),
    .pt_in_data    ('0),
    .pt_out_valid  (),
    .pt_out_data   (),
    .res_valid     (),
    .res_ready     (1'b0),
    .res_data      (),
    .s_axi_aresetn (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .irq           (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT
  // Each chain gets its own 16-bit LFSR stream. Inputs change mid-cycle and
  // outputs are sampled just before the rising edge.
  initial begin
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) shift_cycles = 2000;
    trace = $fopen("scan_trace.txt", "w");
    clk = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 16'hace1 ^ (16'(chain) * 16'h1f35);
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain]    = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
      #0.4;
      $fwrite(trace, "%0d %h %h\n", cycle, scan_in, scan_out);
      #0.1;
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
    end
    $fclose(trace);
    $display("scan shift: %0d cycles written", shift_cycles);
    $finish;
  end

endmodule
