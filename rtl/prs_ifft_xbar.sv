// Read and write crossbars between the bank order and the butterfly order.
module prs_ifft_xbar (
  // read side
  input  logic [3:0][31:0] capture_a,       // set A read data, by bank
  input  logic [3:0][31:0] capture_b,       // set B read data, by bank
  input  logic             read_set,        // 1 = set B
  input  logic [1:0]       read_rotation,
  input  logic [3:0]       read_zero,       // operand forced to zero, by position
  output logic [3:0][31:0] operand,         // x0 to x3
  // write side
  input  logic [3:0][31:0] result,          // butterfly outputs 0 to 3
  input  logic [1:0]       write_rotation,
  output logic [3:0][31:0] bank_data        // by bank
);

  // READ CROSSBAR
  // Operand i sits in bank (rotation + i) mod 4
  logic [3:0][31:0] read_data;

  assign read_data = read_set ? capture_b : capture_a;

  for (genvar i = 0; i < 4; i++) begin : g_read
    logic [1:0] bank;
    assign bank       = read_rotation + 2'(i);
    assign operand[i] = read_zero[i] ? 32'd0 : read_data[bank];
  end

  // WRITE CROSSBAR
  // Bank j takes output (j - rotation) mod 4
  for (genvar j = 0; j < 4; j++) begin : g_write
    logic [1:0] position;
    assign position     = 2'(j) - write_rotation;
    assign bank_data[j] = result[position];
  end

endmodule
