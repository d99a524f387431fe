// Complex twiddle multiplier, 16 x 16 real products in two register stages.
module prs_cmul (
  input  logic               clk,
  input  logic               operand_valid,  // loads the product stage
  input  logic               product_valid,  // loads the sum stage
  input  logic signed [15:0] operand_real,
  input  logic signed [15:0] operand_imag,
  input  logic signed [15:0] twiddle_real,
  input  logic signed [15:0] twiddle_imag,
  output logic signed [32:0] sum_real,
  output logic signed [32:0] sum_imag
);

  // TWIDDLE HALVES
  // The twiddle is split into a signed upper byte and an unsigned lower byte,
  // so each stage-4 product is only 16 x 8 bits.
  logic signed [7:0] twiddle_real_high;
  logic signed [8:0] twiddle_real_low;
  logic signed [7:0] twiddle_imag_high;
  logic signed [8:0] twiddle_imag_low;

  assign twiddle_real_high = twiddle_real[15:8];
  assign twiddle_real_low  = {1'b0, twiddle_real[7:0]};
  assign twiddle_imag_high = twiddle_imag[15:8];
  assign twiddle_imag_low  = {1'b0, twiddle_imag[7:0]};

  // PRODUCT STAGE
  // Index: 0 = xr wr, 1 = xi wi, 2 = xr wi, 3 = xi wr
  logic signed [3:0][23:0] product_high_q;
  logic signed [3:0][23:0] product_low_q;

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_high_q[0] <= 24'(operand_real * twiddle_real_high);
      product_high_q[1] <= 24'(operand_imag * twiddle_imag_high);
      product_high_q[2] <= 24'(operand_real * twiddle_imag_high);
      product_high_q[3] <= 24'(operand_imag * twiddle_real_high);
      product_low_q[0]  <= 24'(operand_real * twiddle_real_low);
      product_low_q[1]  <= 24'(operand_imag * twiddle_imag_low);
      product_low_q[2]  <= 24'(operand_real * twiddle_imag_low);
      product_low_q[3]  <= 24'(operand_imag * twiddle_real_low);
    end
  end

  // SUM STAGE
  logic signed [32:0] sum_real_q;
  logic signed [32:0] sum_imag_q;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_real_q <= (33'(signed'(product_high_q[0])) <<< 8) + 33'(signed'(product_low_q[0]))
                  - (33'(signed'(product_high_q[1])) <<< 8) - 33'(signed'(product_low_q[1]));
      sum_imag_q <= (33'(signed'(product_high_q[2])) <<< 8) + 33'(signed'(product_low_q[2]))
                  + (33'(signed'(product_high_q[3])) <<< 8) + 33'(signed'(product_low_q[3]));
    end
  end

  assign sum_real = sum_real_q;
  assign sum_imag = sum_imag_q;

endmodule
