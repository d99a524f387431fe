// Correlator multiplying four REs a cycle by the conjugate QPSK reference.
module prs_correlator (
  input  logic             clk,
  input  logic             load,        // beat enters the sum stage
  input  logic [127:0]     re_data,
  input  logic             advance,     // beat leaves for the bank write
  input  logic [7:0]       gold_bits,   // c(2m) in bit 2i, c(2m+1) in bit 2i+1
  input  logic [1:0]       rotate,      // bank of RE 0
  output logic [3:0][31:0] bank_data
);

  // SUM STAGE
  // With a and b at +-1 both parts need only yI + yQ or yI - yQ, so these
  // are formed before the reference bits are known.
  logic [3:0][16:0] sum_q;
  logic [3:0][16:0] difference_q;

  always_ff @(posedge clk) begin
    if (load) begin
      for (int i = 0; i < 4; i++) begin
        sum_q[i]        <= {re_data[32*i+31], re_data[32*i+16 +: 16]} + {re_data[32*i+15], re_data[32*i +: 16]};
        difference_q[i] <= {re_data[32*i+31], re_data[32*i+16 +: 16]} - {re_data[32*i+15], re_data[32*i +: 16]};
      end
    end
  end

  // SELECT, SIGN AND ROUND
  // rhe(x / 2) is floor(x / 2) + (x[0] & x[1]). Only a part of -32768 can
  // reach +32768, which saturates.
  function automatic logic [15:0] halve(input logic [16:0] value, input logic negate);
    logic signed [17:0] floor_half;
    logic signed [17:0] round_bit;
    logic signed [17:0] rounded;
    logic signed [17:0] result;
    floor_half = $signed(value[16:1]);
    round_bit  = $signed({17'd0, value[0] & value[1]});
    rounded    = floor_half + round_bit;
    result     = negate ? -rounded : rounded;
    if (result > 18'sd32767)
      return 16'h7fff;
    if (result < -18'sd32768)
      return 16'h8000;
    return result[15:0];
  endfunction

  logic [3:0][31:0] product;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic a_bit;
      logic b_bit;
      a_bit = gold_bits[2*i];
      b_bit = gold_bits[2*i+1];
      if (a_bit == b_bit) begin
        product[i][31:16] = halve(sum_q[i], a_bit);
        product[i][15:0]  = halve(difference_q[i], ~b_bit);
      end else begin
        product[i][31:16] = halve(difference_q[i], a_bit);
        product[i][15:0]  = halve(sum_q[i], ~b_bit);
      end
    end
  end

  // BANK ROTATION
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_data[bank] <= product[2'(bank) - rotate];
      end
    end
  end

endmodule
