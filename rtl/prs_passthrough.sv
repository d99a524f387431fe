// Neighbour bus carried across the macro in exactly two register stages.
module prs_passthrough (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  logic         stage1_valid_q;
  logic [255:0] stage1_data_q;
  logic         stage2_valid_q;
  logic [255:0] stage2_data_q;

  // No reset: the neighbour's bus keeps flowing through a core reset
  always_ff @(posedge clk) begin
    stage1_valid_q <= in_valid;
    stage1_data_q  <= in_data;
    stage2_valid_q <= stage1_valid_q;
    stage2_data_q  <= stage1_data_q;
  end

  assign out_valid = stage2_valid_q;
  assign out_data  = stage2_data_q;

endmodule
