// Shared restoring remainder unit, one quotient bit a cycle.
module prs_remainder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [16:0] dividend,
  input  logic [16:0] divisor,
  output logic        done,
  output logic [16:0] remainder
);

  logic [16:0] dividend_q;
  logic [16:0] divisor_q;
  logic [16:0] remainder_q;
  logic [4:0]  steps_left_q;
  logic        busy_q;
  logic        done_q;

  logic [17:0] shifted;
  logic [17:0] trial;

  // RESTORING STEP
  // The partial remainder stays below the divisor, so the shifted value is
  // below twice the divisor and bit 17 of the trial is its sign.
  assign shifted = {remainder_q, dividend_q[16]};
  assign trial   = shifted - {1'b0, divisor_q};

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q       <= 1'b0;
      done_q       <= 1'b0;
      steps_left_q <= '0;
    end else begin
      done_q <= busy_q && (steps_left_q == 5'd1);
      if (start) begin
        busy_q       <= 1'b1;
        steps_left_q <= 5'd17;
      end else if (busy_q) begin
        steps_left_q <= steps_left_q - 5'd1;
        if (steps_left_q == 5'd1) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (start) begin
      dividend_q  <= dividend;
      divisor_q   <= divisor;
      remainder_q <= '0;
    end else if (busy_q) begin
      dividend_q  <= {dividend_q[15:0], 1'b0};
      remainder_q <= trial[17] ? shifted[16:0] : trial[16:0];
    end
  end

  assign done      = done_q;
  assign remainder = remainder_q;

endmodule
