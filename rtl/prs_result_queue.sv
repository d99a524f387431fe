// Four-word result queue in front of the result port.
module prs_result_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic [2:0]  space,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data
);

  // Word 0 is the head and drives the port; a pop shifts every word down.
  logic        word_valid_q [4];
  logic [63:0] word_data_q  [4];

  logic        pop;
  logic        kept_valid [4];
  logic        load       [4];

  assign pop = word_valid_q[0] && res_ready;

  // SHIFT AND PUSH
  for (genvar i = 0; i < 4; i++) begin : g_word
    logic above_valid;
    logic below_valid;

    if (i < 3) begin : g_above
      assign above_valid = word_valid_q[i + 1];
    end else begin : g_top
      assign above_valid = 1'b0;
    end

    if (i > 0) begin : g_below
      assign below_valid = kept_valid[i - 1];
    end else begin : g_bottom
      assign below_valid = 1'b1;
    end

    assign kept_valid[i] = pop ? above_valid : word_valid_q[i];
    assign load[i]       = push && !kept_valid[i] && below_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_valid_q[i] <= 1'b0;
      end else begin
        word_valid_q[i] <= kept_valid[i] || load[i];
      end
    end

    if (i < 3) begin : g_shift
      always_ff @(posedge clk) begin
        if (load[i]) begin
          word_data_q[i] <= push_data;
        end else if (pop && above_valid) begin
          word_data_q[i] <= word_data_q[i + 1];
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (load[i]) begin
          word_data_q[i] <= push_data;
        end
      end
    end
  end

  // FREE WORDS
  always_comb begin
    space = 3'd4;
    for (int i = 0; i < 4; i++) begin
      if (word_valid_q[i]) begin
        space = space - 3'd1;
      end
    end
  end

  assign res_valid = word_valid_q[0];
  assign res_data  = word_data_q[0];

endmodule
