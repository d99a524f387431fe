// IFFT arithmetic from the captured bank data to the write crossbar.
module prs_ifft_datapath (
  input  logic             clk,
  input  logic             capture_valid,    // loads the operand stage
  input  logic             operand_valid,
  input  logic             product_valid,
  input  logic             sum_valid,
  input  logic             level1_valid,
  input  logic             scaled_load,
  input  logic             tap_load,
  input  logic [3:0][31:0] capture_a,
  input  logic [3:0][31:0] capture_b,
  input  logic [95:0]      twiddle_capture,  // w3, w2, w1
  input  logic             capture_set,
  input  logic [1:0]       capture_rotation,
  input  logic [3:0]       capture_zero,
  input  logic [1:0]       tap_select,       // with level 2
  input  logic [1:0]       write_rotation,   // with the scaled outputs
  output logic [3:0][31:0] write_data,       // by bank
  output logic [31:0]      tap_data
);

  // READ CROSSBAR AND OPERAND STAGE
  logic [3:0][31:0] operand;
  logic [3:0][31:0] scaled;

  prs_ifft_xbar u_xbar (
    .capture_a      (capture_a),
    .capture_b      (capture_b),
    .read_set       (capture_set),
    .read_rotation  (capture_rotation),
    .read_zero      (capture_zero),
    .operand        (operand),
    .result         (scaled),
    .write_rotation (write_rotation),
    .bank_data      (write_data)
  );

  logic [3:0][31:0] operand_q;
  logic [95:0]      operand_twiddle_q;

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      operand_q         <= operand;
      operand_twiddle_q <= twiddle_capture;
    end
  end

  // TWIDDLE MULTIPLIERS
  logic [2:0][32:0] sum_real;
  logic [2:0][32:0] sum_imag;

  for (genvar i = 1; i < 4; i++) begin : g_cmul
    prs_cmul u_cmul (
      .clk           (clk),
      .operand_valid (operand_valid),
      .product_valid (product_valid),
      .operand_real  (operand_q[i][31:16]),
      .operand_imag  (operand_q[i][15:0]),
      .twiddle_real  (operand_twiddle_q[32*i-1 -: 16]),
      .twiddle_imag  (operand_twiddle_q[32*i-17 -: 16]),
      .sum_real      (sum_real[i-1]),
      .sum_imag      (sum_imag[i-1])
    );
  end

  // x0 bypasses the multipliers
  logic [31:0] product_x0_q;
  logic [31:0] sum_x0_q;

  always_ff @(posedge clk) begin
    if (operand_valid)
      product_x0_q <= operand_q[0];
    if (product_valid)
      sum_x0_q <= product_x0_q;
  end

  // BUTTERFLY
  prs_radix4 u_radix4 (
    .clk          (clk),
    .sum_valid    (sum_valid),
    .level1_valid (level1_valid),
    .scaled_load  (scaled_load),
    .tap_load     (tap_load),
    .tap_select   (tap_select),
    .x0           (sum_x0_q),
    .product_real (sum_real),
    .product_imag (sum_imag),
    .scaled       (scaled),
    .tap          (tap_data)
  );

endmodule
