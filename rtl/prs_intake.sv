// RE intake: skid register, tag lookup, symbol framing and IFFT bank writes.
module prs_intake (
  input  logic             clk,
  input  logic             rst_n,

  // RE stream
  input  logic             re_valid,
  output logic             re_ready,
  input  logic [127:0]     re_data,
  input  logic [15:0]      re_tag,

  // Scheduler
  input  logic             eval_busy,
  output logic [4:0]       lookup_entry,
  output logic [5:0]       lookup_slot,
  output logic [3:0]       lookup_symbol,
  input  logic             lookup_hit,
  input  logic [2:0]       lookup_ctx,
  input  logic [10:0]      lookup_re_count,
  input  logic [11:0]      lookup_sequence_id,
  input  logic [6:0]       lookup_ns,
  input  logic [9:0]       lookup_window_start,
  output logic             sym_start,
  output logic [2:0]       sym_start_ctx,
  output logic [3:0]       sym_start_symbol,
  output logic             sym_abandon,
  output logic [2:0]       sym_abandon_ctx,

  // IFFT
  input  logic             intake_set_ready,
  output logic             intake_start,
  output logic             intake_write,
  output logic [3:0][7:0]  intake_write_address,
  output logic [3:0][31:0] intake_write_data,
  output logic             intake_done,
  output logic [2:0]       intake_done_ctx,
  output logic [10:0]      intake_done_re_count,
  output logic [9:0]       intake_done_window_start,
  output logic             intake_abandon
);

  // INPUT AND SKID REGISTERS
  // The input register loads whenever re_ready is high. A beat that cannot
  // move on at that edge goes to the skid register, and re_ready stays low
  // while the skid register is full.
  logic         ready_q;
  logic         input_valid_q;
  logic [127:0] input_data_q;
  logic [15:0]  input_tag_q;
  logic         skid_valid_q;
  logic [127:0] skid_data_q;
  logic [15:0]  skid_tag_q;

  logic         head_valid;
  logic [127:0] head_data;
  logic [15:0]  head_tag;
  logic         head_first;
  logic         consume;
  logic         skid_load;
  logic         skid_valid_next;

  assign head_valid = skid_valid_q | input_valid_q;
  assign head_data  = skid_valid_q ? skid_data_q : input_data_q;
  assign head_tag   = skid_valid_q ? skid_tag_q : input_tag_q;
  assign head_first = head_tag[15];

  assign skid_load       = skid_valid_q ? consume : (ready_q & input_valid_q & ~consume);
  assign skid_valid_next = skid_valid_q ? (~consume | input_valid_q) : (ready_q & input_valid_q & ~consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      skid_valid_q  <= 1'b0;
    end else begin
      input_valid_q <= ready_q ? re_valid : (input_valid_q & ~consume);
      skid_valid_q  <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      input_data_q <= re_data;
      input_tag_q  <= re_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data_q <= input_data_q;
      skid_tag_q  <= input_tag_q;
    end
  end

  // SYMBOL FRAMING
  logic        active_q;            // more beats of the current symbol due
  logic [7:0]  beat_q;              // index of the next beat
  logic [2:0]  ctx_q;
  logic [10:0] re_count_q;
  logic [9:0]  window_start_q;
  logic        abandon_q;
  logic [7:0]  last_beat;
  logic        single_beat;
  logic        lookup_allowed;
  logic        do_start;
  logic        do_miss;
  logic        do_abandon;
  logic        do_next;
  logic        do_stray;
  logic        next_is_last;
  logic        active_next;

  logic        corr_valid_q;
  logic [7:0]  corr_beat_q;
  logic        corr_last_q;
  logic        corr_move;
  logic        corr_free;
  logic        gold_ready;
  logic        gold_loading;

  assign last_beat         = 8'((re_count_q - 11'd1) >> 2);
  assign single_beat       = (lookup_re_count <= 11'd4);
  assign next_is_last      = (beat_q == last_beat);

  assign corr_move = corr_valid_q & gold_ready & ~do_abandon;
  assign corr_free = ~corr_valid_q | corr_move;

  assign lookup_allowed = head_valid & head_first & ~active_q & ~eval_busy & ~abandon_q;
  assign do_start       = lookup_allowed & lookup_hit & intake_set_ready & corr_free;
  assign do_miss        = lookup_allowed & ~lookup_hit;
  assign do_abandon     = head_valid & head_first & active_q & ~eval_busy;
  assign do_next        = head_valid & ~head_first & active_q & corr_free;
  assign do_stray       = head_valid & ~head_first & ~active_q;
  assign consume        = do_start | do_miss | do_next | do_stray;

  always_comb begin
    active_next = active_q;
    if (do_start) begin
      active_next = ~single_beat;
    end else if (do_abandon) begin
      active_next = 1'b0;
    end else if (do_next & next_is_last) begin
      active_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q  <= 1'b0;
      abandon_q <= 1'b0;
    end else begin
      active_q  <= active_next;
      abandon_q <= do_abandon;
    end
  end

  always_ff @(posedge clk) begin
    if (do_start) begin
      beat_q <= 8'd1;
    end else if (do_next) begin
      beat_q <= beat_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (do_start) begin
      ctx_q          <= lookup_ctx;
      re_count_q     <= lookup_re_count;
      window_start_q <= lookup_window_start;
    end
  end

  // READY
  // re_ready looks one cycle ahead. It falls while the first beat of a symbol
  // waits for its sequence, so the skid register stays empty in normal flow.
  logic corr_valid_next;
  logic gold_ready_next;
  logic ready_next;

  assign corr_valid_next = do_start | do_next | (corr_valid_q & ~corr_move & ~do_abandon);
  assign gold_ready_next = (gold_loading | (gold_ready & ~(corr_move & corr_last_q))) & ~do_abandon;
  assign ready_next      = ~skid_valid_next & ~eval_busy & ~(corr_valid_next & ~gold_ready_next)
                         & (intake_set_ready | active_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // GOLD SEQUENCE
  logic [7:0] gold_bits;

  prs_gold_seq u_gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (do_start),
    .sequence_id   (lookup_sequence_id),
    .slot_in_frame (lookup_ns),
    .symbol        (head_tag[9:6]),
    .cancel        (do_abandon),
    .advance       (corr_move),
    .finish        (corr_move & corr_last_q),
    .gold_bits     (gold_bits),
    .ready         (gold_ready),
    .loading       (gold_loading)
  );

  // CORRELATOR STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_valid_q <= 1'b0;
    end else begin
      corr_valid_q <= corr_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (do_start) begin
      corr_beat_q <= 8'd0;
      corr_last_q <= single_beat;
    end else if (do_next) begin
      corr_beat_q <= beat_q;
      corr_last_q <= next_is_last;
    end
  end

  // Beat b = {d4, d3, d2, d1} in base 4. RE i of it goes to bank
  // (d1 + d2 + d3 + d4 + i) mod 4 at word {i, d1, d2, d3}.
  logic [1:0] rotate;

  assign rotate = corr_beat_q[1:0] + corr_beat_q[3:2] + corr_beat_q[5:4] + corr_beat_q[7:6];

  prs_correlator u_correlator (
    .clk       (clk),
    .load      (do_start | do_next),
    .re_data   (head_data),
    .advance   (corr_move),
    .gold_bits (gold_bits),
    .rotate    (rotate),
    .bank_data (intake_write_data)
  );

  // BANK WRITE REGISTERS
  logic            write_q;
  logic [3:0][7:0] write_address_q;
  logic            done_q;
  logic [2:0]      done_ctx_q;
  logic [10:0]     done_re_count_q;
  logic [9:0]      done_window_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      done_q  <= 1'b0;
    end else begin
      write_q <= corr_move;
      done_q  <= corr_move & corr_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (corr_move) begin
      for (int bank = 0; bank < 4; bank++) begin
        write_address_q[bank] <= {2'(bank) - rotate, corr_beat_q[1:0], corr_beat_q[3:2], corr_beat_q[5:4]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (corr_move & corr_last_q) begin
      done_ctx_q          <= ctx_q;
      done_re_count_q     <= re_count_q;
      done_window_start_q <= window_start_q;
    end
  end

  // OUTPUTS
  assign re_ready                 = ready_q;
  assign lookup_entry             = head_tag[14:10];
  assign lookup_symbol            = head_tag[9:6];
  assign lookup_slot              = head_tag[5:0];
  assign sym_start                = do_start;
  assign sym_start_ctx            = lookup_ctx;
  assign sym_start_symbol         = head_tag[9:6];
  assign sym_abandon              = abandon_q;
  assign sym_abandon_ctx          = ctx_q;
  assign intake_start             = do_start;
  assign intake_write             = write_q;
  assign intake_write_address     = write_address_q;
  assign intake_done              = done_q;
  assign intake_done_ctx          = done_ctx_q;
  assign intake_done_re_count     = done_re_count_q;
  assign intake_done_window_start = done_window_start_q;
  assign intake_abandon           = abandon_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(skid_valid_q && ready_q));
      assert (!(do_start && eval_busy));
    end
  end

endmodule
