`timescale 1ns / 1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;

  logic         clk;
  logic         aclken;
  logic         rst_n;
  logic         s_axi_aresetn;
  logic         pt_in_valid;
  logic         re_ready;
  logic         pt_out_valid;
  logic [255:0] pt_out_data;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic [15:0]  scan_out;
  string        skip_reset;
  int           cycle;
  int           errors;
  int           pt_known_since;

  grasse_prs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclken        (aclken),
    .re_valid      (1'b0),
    .re_ready      (re_ready),
    .re_data       ('0),
    .re_tag        ('0),
    .pt_in_valid   (pt_in_valid),
    .pt_in_data    ('0),
    .pt_out_valid  (pt_out_valid),
    .pt_out_data   (pt_out_data),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .res_data      (res_data),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // CLOCK AND ACLKEN
  // aclken moves a quarter period after the rising edge, away from the gate
  initial begin
    clk    = 1'b0;
    aclken = 1'b0;
    cycle  = 0;
    forever begin
      #0.25 clk = 1'b1;
      cycle++;
      #0.25 aclken = cycle[0];
      #0.25 clk = 1'b0;
      #0.25;
    end
  end

  // RESETS
  // +skip_reset=core or +skip_reset=axi holds that reset high from the start
  initial begin
    if (!$value$plusargs("skip_reset=%s", skip_reset)) skip_reset = "";
    rst_n         = skip_reset == "core";
    s_axi_aresetn = skip_reset == "axi";
    pt_in_valid   = 1'b0;
    repeat (2 * RESET_CYCLES) @(negedge clk);
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
  end

  // CHECKS
  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) $error("XCHECK: %s is %b at cycle %0d", name, value, cycle);
    end
  endtask

  initial begin
    errors         = 0;
    pt_known_since = -1;
    wait (rst_n === 1'b1 && s_axi_aresetn === 1'b1);
    repeat (2) @(negedge clk);
    $display("xcheck: resets released, checking from cycle %0d", cycle);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check("re_ready", re_ready);
      check("res_valid", res_valid);
      check("s_axi_awready", s_axi_awready);
      check("s_axi_wready", s_axi_wready);
      check("s_axi_bvalid", s_axi_bvalid);
      check("s_axi_arready", s_axi_arready);
      check("s_axi_rvalid", s_axi_rvalid);
      check("irq", irq);
      check("pt_out_valid", pt_out_valid);
    end
    if (errors == 0) $display("XCHECK PASS: control outputs known for %0d cycles after reset", CHECK_CYCLES);
    else             $display("XCHECK FAIL: %0d unknown samples", errors);
    $finish;
  end

  // pt_in_valid is driven from time 0, so pt_out_valid is judged from the
  // third cycle on, through the resets too
  initial begin
    @(negedge clk);
    forever begin
      @(negedge clk);
      pt_in_valid = cycle[2];
      if (cycle >= 3) check("pt_out_valid", pt_out_valid);
    end
  end

endmodule
