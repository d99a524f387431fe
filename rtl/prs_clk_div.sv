// AXI clock, made from the core clock by a gate that aclken opens.
module prs_clk_div (
  input  logic clk,
  input  logic aclken,
  input  logic test_mode,
  output logic axi_clk
);

  prs_clock_gate u_gate (
    .clk         (clk),
    .enable      (aclken),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

endmodule
