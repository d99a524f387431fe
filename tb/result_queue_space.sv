`timescale 1ns / 1ps

module result_queue_space (
  input logic       clk,
  input logic       rst_n,
  input logic       push,
  input logic [2:0] space,
  input logic       res_valid,
  input logic       res_ready
);

  localparam int WORDS = 4;

  int     held;
  bit     known;                  // a reset has been seen, so held is exact
  longint cycles_held [WORDS + 1];

  initial begin
    held  = 0;
    known = 1'b0;
    for (int count = 0; count <= WORDS; count++) cycles_held[count] = 0;
  end

  // COUNT AND CHECK
  // Everything read here is the value of the cycle that the edge closes,
  // because the queue's registers change only in the NBA region of the edge.
  always @(posedge clk) begin
    if (known) begin
      cycles_held[held]++;

      assert (space === 3'(WORDS - held))
        else $error("result queue: space %0d with %0d words held", space, held);
      assert (res_valid === (held > 0))
        else $error("result queue: res_valid %0b with %0d words held", res_valid, held);

      if (rst_n) begin
        assert (!(push && held == WORDS && !(res_valid && res_ready)))
          else $error("result queue: push into a full queue with no pop");
      end
    end

    // A count out of range has already failed above, so it is clamped to
    // keep the profile indexable in a simulator that goes on after $error.
    if (!rst_n) begin
      held  = 0;
      known = 1'b1;
    end else if (known) begin
      held = held + int'(push) - int'(res_valid && res_ready);
      if (held > WORDS) held = WORDS;
      if (held < 0) held = 0;
    end
  end

  // HELD-WORD PROFILE
  // The bench ends every run itself, so the profile can only follow its
  // verdict line, from a final block.
  final begin
    $display("result queue: cycles with 0 to 4 words held: %0d %0d %0d %0d %0d",
             cycles_held[0], cycles_held[1], cycles_held[2], cycles_held[3], cycles_held[4]);
  end

endmodule

// ATTACHMENT
// The queue sits inside the block, so the property is bound into its module.
// Netlists are flat and have no prs_result_queue, so there the bind attaches
// to nothing.
bind prs_result_queue result_queue_space u_space_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .push      (push),
  .space     (space),
  .res_valid (res_valid),
  .res_ready (res_ready)
);
