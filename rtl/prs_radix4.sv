// Radix-4 butterfly with the 1/4 pass scaling, rounding and saturation.
module prs_radix4 (
  input  logic              clk,
  input  logic              sum_valid,     // loads level 1
  input  logic              level1_valid,  // loads level 2
  input  logic              scaled_load,   // loads the four outputs
  input  logic              tap_load,      // loads the selected tap
  input  logic [1:0]        tap_select,
  input  logic [31:0]       x0,            // I upper, taken as a0 = x0 * 2^15
  input  logic [2:0][32:0]  product_real,  // a1 to a3
  input  logic [2:0][32:0]  product_imag,
  output logic [3:0][31:0]  scaled,        // I upper
  output logic [31:0]       tap
);

  // OPERANDS
  logic signed [33:0] a_real [4];
  logic signed [33:0] a_imag [4];

  assign a_real[0] = 34'(signed'(x0[31:16])) <<< 15;
  assign a_imag[0] = 34'(signed'(x0[15:0])) <<< 15;

  for (genvar i = 1; i < 4; i++) begin : g_operand
    assign a_real[i] = 34'(signed'(product_real[i-1]));
    assign a_imag[i] = 34'(signed'(product_imag[i-1]));
  end

  // LEVEL 1
  logic signed [33:0] level1_sum02_real_q, level1_sum02_imag_q;
  logic signed [33:0] level1_diff02_real_q, level1_diff02_imag_q;
  logic signed [33:0] level1_sum13_real_q, level1_sum13_imag_q;
  logic signed [33:0] level1_diff13_real_q, level1_diff13_imag_q;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      level1_sum02_real_q  <= a_real[0] + a_real[2];
      level1_sum02_imag_q  <= a_imag[0] + a_imag[2];
      level1_diff02_real_q <= a_real[0] - a_real[2];
      level1_diff02_imag_q <= a_imag[0] - a_imag[2];
      level1_sum13_real_q  <= a_real[1] + a_real[3];
      level1_sum13_imag_q  <= a_imag[1] + a_imag[3];
      level1_diff13_real_q <= a_real[1] - a_real[3];
      level1_diff13_imag_q <= a_imag[1] - a_imag[3];
    end
  end

  // LEVEL 2
  logic signed [34:0] level2_real_q [4];
  logic signed [34:0] level2_imag_q [4];

  always_ff @(posedge clk) begin
    if (level1_valid) begin
      level2_real_q[0] <= 35'(level1_sum02_real_q) + 35'(level1_sum13_real_q);
      level2_imag_q[0] <= 35'(level1_sum02_imag_q) + 35'(level1_sum13_imag_q);
      level2_real_q[1] <= 35'(level1_diff02_real_q) - 35'(level1_diff13_imag_q);
      level2_imag_q[1] <= 35'(level1_diff02_imag_q) + 35'(level1_diff13_real_q);
      level2_real_q[2] <= 35'(level1_sum02_real_q) - 35'(level1_sum13_real_q);
      level2_imag_q[2] <= 35'(level1_sum02_imag_q) - 35'(level1_sum13_imag_q);
      level2_real_q[3] <= 35'(level1_diff02_real_q) + 35'(level1_diff13_imag_q);
      level2_imag_q[3] <= 35'(level1_diff02_imag_q) - 35'(level1_diff13_real_q);
    end
  end

  // SCALING
  // Divide by 2^17, round half to even, saturate to 16 bits
  function automatic logic [15:0] scale(input logic signed [34:0] value);
    logic signed [18:0] rounded;
    logic               round_up;
    round_up = value[16] & ((|value[15:0]) | value[17]);
    rounded  = 19'(signed'(value[34:17])) + 19'(round_up);
    if (rounded > 19'sd32767)
      return 16'h7fff;
    else if (rounded < -19'sd32768)
      return 16'h8000;
    else
      return rounded[15:0];
  endfunction

  logic [3:0][31:0] scaled_next;

  for (genvar i = 0; i < 4; i++) begin : g_scale
    assign scaled_next[i] = {scale(level2_real_q[i]), scale(level2_imag_q[i])};
  end

  logic [3:0][31:0] scaled_q;
  logic [31:0]      tap_data_q;

  always_ff @(posedge clk) begin
    if (scaled_load)
      scaled_q <= scaled_next;
    if (tap_load)
      tap_data_q <= scaled_next[tap_select];
  end

  assign scaled = scaled_q;
  assign tap    = tap_data_q;

endmodule
