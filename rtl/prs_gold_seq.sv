// Gold-sequence generator giving eight reference bits of one symbol a cycle.
module prs_gold_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,        // first beat of a symbol hits
  input  logic [11:0] sequence_id,
  input  logic [6:0]  slot_in_frame,
  input  logic [3:0]  symbol,
  input  logic        cancel,       // symbol abandoned
  input  logic        advance,      // one beat takes its eight bits
  input  logic        finish,       // the symbol's last beat takes its bits
  output logic [7:0]  gold_bits,
  output logic        ready,
  output logic        loading       // state is loaded at the coming edge
);

  // CONSTANT JUMP TABLES

  // Row j of the result holds the initial x2 bits whose sum is x2(1600 + j).
  // The loops are nested to stay under the unroll limits of the simulators.
  function automatic logic [960:0] x2_jump_rows();
    logic [960:0] window;
    logic [30:0]  feedback;
    for (int k = 0; k < 31; k++) begin
      window[31*k +: 31] = 31'(1) << k;
    end
    for (int outer = 0; outer < 40; outer++) begin
      for (int inner = 0; inner < 40; inner++) begin
        feedback = window[30:0] ^ window[61:31] ^ window[92:62] ^ window[123:93];
        window   = {feedback, window[960:31]};
      end
    end
    return window;
  endfunction

  function automatic logic [30:0] x1_jump_state();
    logic [30:0] state;
    state = 31'd1;
    for (int outer = 0; outer < 40; outer++) begin
      for (int inner = 0; inner < 40; inner++) begin
        state = {state[0] ^ state[3], state[30:1]};
      end
    end
    return state;
  endfunction

  localparam logic [960:0] X2_ROWS = x2_jump_rows();
  localparam logic [30:0]  X1_START = x1_jump_state();

  // STAGE 1: LOOKUP FIELDS
  logic        stage1_valid_q;
  logic [11:0] stage1_id_q;
  logic [6:0]  stage1_slot_q;
  logic [3:0]  stage1_symbol_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= start & ~cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stage1_id_q     <= sequence_id;
      stage1_slot_q   <= slot_in_frame;
      stage1_symbol_q <= symbol;
    end
  end

  // STAGE 2: PARTIAL PRODUCTS
  // c_init / 2^10 carries (14 ns + l + 1)(2 id + 1), split as 14 A + B so that
  // neither product waits for the sum 14 ns + l + 1.
  logic [10:0] odd_id;
  logic [4:0]  symbol_plus_one;
  logic        stage2_valid_q;
  logic [17:0] slot_product_q;     // ns (2 id + 1)
  logic [14:0] symbol_product_q;   // (l + 1)(2 id + 1)
  logic [11:0] stage2_id_q;

  assign odd_id          = {stage1_id_q[9:0], 1'b1};
  assign symbol_plus_one = {1'b0, stage1_symbol_q} + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_valid_q & ~cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid_q) begin
      slot_product_q   <= 18'(stage1_slot_q) * 18'(odd_id);
      symbol_product_q <= 15'(symbol_plus_one) * 15'(odd_id);
      stage2_id_q      <= stage1_id_q;
    end
  end

  // STAGE 3: C_INIT AND JUMP
  logic [20:0] scrambler_product;
  logic [30:0] c_init;
  logic [30:0] x2_jumped;

  assign scrambler_product = 21'(slot_product_q) * 21'd14 + 21'(symbol_product_q);
  assign c_init = {scrambler_product, 10'd0} + {7'd0, stage2_id_q[11:10], 22'd0} + {21'd0, stage2_id_q[9:0]};

  always_comb begin
    for (int j = 0; j < 31; j++) begin
      x2_jumped[j] = ^(X2_ROWS[31*j +: 31] & c_init);
    end
  end

  // SEQUENCE STATE
  // Each register holds x(n + 1600 + i) in bit i; a beat shifts both by eight.
  logic [30:0] x1_q;
  logic [30:0] x2_q;
  logic [38:0] x1_extended;
  logic [38:0] x2_extended;
  logic        ready_q;

  always_comb begin
    x1_extended = {8'd0, x1_q};
    x2_extended = {8'd0, x2_q};
    for (int k = 0; k < 8; k++) begin
      x1_extended[31+k] = x1_extended[k] ^ x1_extended[k+3];
      x2_extended[31+k] = x2_extended[k] ^ x2_extended[k+1] ^ x2_extended[k+2] ^ x2_extended[k+3];
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid_q) begin
      x1_q <= X1_START;
      x2_q <= x2_jumped;
    end else if (advance) begin
      x1_q <= x1_extended[38:8];
      x2_q <= x2_extended[38:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (cancel) begin
      ready_q <= 1'b0;
    end else if (stage2_valid_q) begin
      ready_q <= 1'b1;
    end else if (finish) begin
      ready_q <= 1'b0;
    end
  end

  assign gold_bits = x1_q[7:0] ^ x2_q[7:0];
  assign ready     = ready_q;
  assign loading   = stage2_valid_q;

endmodule
