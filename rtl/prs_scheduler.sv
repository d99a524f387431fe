// PRS occasion scheduler with its eight occasion contexts.
module prs_scheduler #(
  parameter int NUM_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclken_q,

  input  logic        doorbell_req,
  input  logic [16:0] doorbell_slot,
  input  logic [1:0]  numerology,
  input  logic        irq_clear_req,
  input  logic [4:0]  irq_clear_mask,
  input  logic        axi_in_reset,

  output logic [4:0]  table_index,
  input  logic        table_valid,
  input  logic [1:0]  table_layer,
  input  logic [3:0]  table_priority,
  input  logic [5:0]  table_repetitions,
  input  logic [3:0]  table_start_symbol,
  input  logic [3:0]  table_num_symbols,
  input  logic [3:0]  table_comb,
  input  logic [3:0]  table_comb_offset,
  input  logic [16:0] table_period,
  input  logic [3:0]  table_fp_shift,
  input  logic [16:0] table_slot_offset,
  input  logic [7:0]  table_deadline,
  input  logic [9:0]  table_prb_count,
  input  logic [11:0] table_sequence_id,
  input  logic [9:0]  table_window_start,

  output logic        eval_busy,
  input  logic [4:0]  lookup_entry,
  input  logic [5:0]  lookup_slot,
  input  logic [3:0]  lookup_symbol,
  output logic        lookup_hit,
  output logic [2:0]  lookup_ctx,
  output logic [10:0] lookup_re_count,
  output logic [11:0] lookup_sequence_id,
  output logic [6:0]  lookup_ns,
  output logic [9:0]  lookup_window_start,
  input  logic        sym_start,
  input  logic [2:0]  sym_start_ctx,
  input  logic [3:0]  sym_start_symbol,
  input  logic        sym_abandon,
  input  logic [2:0]  sym_abandon_ctx,
  input  logic        p5_start,
  input  logic [2:0]  p5_ctx,
  output logic        p5_discard,
  output logic        p5_first,
  input  logic        sym_done,
  input  logic [2:0]  sym_done_ctx,
  output logic        scan_start,
  output logic [2:0]  scan_ctx,
  output logic [3:0]  scan_shift,
  input  logic        scan_done,
  input  logic [15:0] scan_peak_power,
  input  logic [7:0]  scan_peak_tap,
  input  logic [7:0]  scan_first_tap,

  output logic        push,
  output logic [63:0] push_data,
  input  logic [2:0]  queue_space,

  output logic [7:0]  context_busy,
  output logic [4:0]  irq_status,
  output logic [15:0] miss_count,
  output logic [15:0] abandon_count,
  output logic [NUM_ENTRIES*16-1:0] drop_count
);

  localparam int LAST_ENTRY = NUM_ENTRIES - 1;

  localparam logic [1:0] CTX_FREE    = 2'd0;
  localparam logic [1:0] CTX_OPEN    = 2'd1;
  localparam logic [1:0] CTX_CLOSING = 2'd2;
  localparam logic [1:0] CTX_MISSED  = 2'd3;

  // EVALUATION STATE
  typedef enum logic [3:0] {
    S_IDLE,
    S_MISS_DIFF,
    S_MISS_CHECK,
    S_NS,
    S_FETCH,
    S_PREPARE,
    S_START,
    S_DIVIDE,
    S_SCAN,
    S_PICK,
    S_START_SLOT,
    S_WRAP,
    S_MATCH,
    S_COMMIT
  } eval_state_t;

  eval_state_t state_q;
  logic        eval_busy_q;
  logic [16:0] slot_q;          // doorbell slot n
  logic [1:0]  mu_q;
  logic [6:0]  ns_q;
  logic [2:0]  miss_index_q;
  logic [17:0] miss_diff_q;
  logic [4:0]  entry_q;
  logic [17:0] offset_diff_q;
  logic        divide_valid_q;
  logic [5:0]  divide_repetitions_q;
  logic [5:0]  scan_count_q;
  logic [4:0]  table_index_q;
  logic [4:0]  fields_index_q;

  logic [16:0] slots;
  logic [16:0] half_slots;

  assign slots      = 17'd10240 << mu_q;
  assign half_slots = 17'd5120 << mu_q;

  // TABLE FIELDS OF THE ADDRESSED ENTRY
  logic        field_valid_q;
  logic [1:0]  field_layer_q;
  logic [3:0]  field_priority_q;
  logic [5:0]  field_repetitions_q;
  logic [3:0]  field_start_symbol_q;
  logic [3:0]  field_num_symbols_q;
  logic [3:0]  field_comb_q;
  logic [3:0]  field_comb_offset_q;
  logic [16:0] field_period_q;
  logic [3:0]  field_fp_shift_q;
  logic [16:0] field_slot_offset_q;
  logic [7:0]  field_deadline_q;
  logic [9:0]  field_prb_count_q;
  logic [11:0] field_sequence_id_q;
  logic [9:0]  field_window_start_q;

  always_ff @(posedge clk) begin
    if (eval_busy_q) begin
      fields_index_q       <= table_index_q;
      field_valid_q        <= table_valid;
      field_layer_q        <= table_layer;
      field_priority_q     <= table_priority;
      field_repetitions_q  <= table_repetitions;
      field_start_symbol_q <= table_start_symbol;
      field_num_symbols_q  <= table_num_symbols;
      field_comb_q         <= table_comb;
      field_comb_offset_q  <= table_comb_offset;
      field_period_q       <= table_period;
      field_fp_shift_q     <= table_fp_shift;
      field_slot_offset_q  <= table_slot_offset;
      field_deadline_q     <= table_deadline;
      field_prb_count_q    <= table_prb_count;
      field_sequence_id_q  <= table_sequence_id;
      field_window_start_q <= table_window_start;
    end
  end

  logic [4:0]  field_end_symbol;
  logic [10:0] field_re_count;

  assign field_end_symbol = {1'b0, field_start_symbol_q} + {1'b0, field_num_symbols_q};

  always_comb begin
    case (field_comb_q)
      4'd2:    field_re_count = 11'({field_prb_count_q, 2'b0} + {1'b0, field_prb_count_q, 1'b0});
      4'd4:    field_re_count = 11'({field_prb_count_q, 1'b0} + {1'b0, field_prb_count_q});
      4'd6:    field_re_count = {field_prb_count_q, 1'b0};
      default: field_re_count = {1'b0, field_prb_count_q};
    endcase
  end

  // REMAINDER UNIT
  logic        remainder_start;
  logic [16:0] remainder_dividend;
  logic [16:0] remainder_divisor;
  logic        remainder_done;
  logic [16:0] remainder_value;

  prs_remainder u_remainder (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (remainder_start),
    .dividend  (remainder_dividend),
    .divisor   (remainder_divisor),
    .done      (remainder_done),
    .remainder (remainder_value)
  );

  // The slot within the frame goes first, then every entry in turn
  assign remainder_start    = (state_q == S_MISS_CHECK && miss_index_q == 3'd7) || (state_q == S_START);
  assign remainder_dividend = (state_q == S_START)
                            ? (offset_diff_q[17] ? offset_diff_q[16:0] + slots : offset_diff_q[16:0])
                            : slot_q;
  assign remainder_divisor  = (state_q == S_START) ? field_period_q : (17'd10 << mu_q);

  // CANDIDATES
  logic       candidate_q [NUM_ENTRIES];
  logic       taken_q     [NUM_ENTRIES];
  logic       blocked_q   [NUM_ENTRIES];
  logic [4:0] repetition_q [NUM_ENTRIES];  // d of the candidate

  // LAST ACCEPTED CANDIDATE
  logic       accepted_valid_q;
  logic [1:0] accepted_layer_q;
  logic [3:0] accepted_start_symbol_q;
  logic [4:0] accepted_end_symbol_q;
  logic [3:0] accepted_comb_q;
  logic [3:0] accepted_comb_offset_q;

  // SCAN STAGE 1
  // Rank key and overlap of the entry held in the field registers
  logic       scan_take;
  logic       scan_candidate;
  logic [4:0] scan_repetition;
  logic       scan_blocked;
  logic [7:0] scan_remaining;
  logic       scan_overlap;

  assign scan_take = (state_q == S_SCAN) && (scan_count_q != 6'd0) && (scan_count_q <= 6'(NUM_ENTRIES));

  always_comb begin
    scan_candidate  = 1'b0;
    scan_repetition = '0;
    scan_blocked    = 1'b0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      if (fields_index_q == e[4:0]) begin
        scan_candidate  = candidate_q[e] && !taken_q[e];
        scan_repetition = repetition_q[e];
        scan_blocked    = blocked_q[e];
      end
    end
  end

  assign scan_remaining = field_deadline_q - {3'b0, scan_repetition};

  function automatic logic [1:0] mod3(input logic [3:0] value);
    case (value)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: mod3 = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13:       mod3 = 2'd1;
      default:                              mod3 = 2'd2;
    endcase
  endfunction

  // Offsets share a subcarrier when they agree modulo the gcd of the combs.
  // Every comb is even, the gcd holds 4 when both combs are 4 or 12, and 3
  // when both are 6 or 12.
  logic share_symbol;
  logic share_subcarrier;
  logic both_four;
  logic both_three;

  assign share_symbol = ({1'b0, accepted_start_symbol_q} < field_end_symbol)
                     && ({1'b0, field_start_symbol_q} < accepted_end_symbol_q);
  assign both_four    = (accepted_comb_q == 4'd4 || accepted_comb_q == 4'd12)
                     && (field_comb_q == 4'd4 || field_comb_q == 4'd12);
  assign both_three   = (accepted_comb_q == 4'd6 || accepted_comb_q == 4'd12)
                     && (field_comb_q == 4'd6 || field_comb_q == 4'd12);
  assign share_subcarrier = (accepted_comb_offset_q[0] == field_comb_offset_q[0])
                         && (!both_four || accepted_comb_offset_q[1:0] == field_comb_offset_q[1:0])
                         && (!both_three || mod3(accepted_comb_offset_q) == mod3(field_comb_offset_q));
  assign scan_overlap = accepted_valid_q
                     && (accepted_layer_q == field_layer_q)
                     && share_symbol
                     && share_subcarrier;

  // SCAN STAGE 2
  logic        stage_valid_q;
  logic [4:0]  stage_index_q;
  logic [11:0] stage_key_q;
  logic        stage_blocked_q;
  logic [4:0]  stage_repetition_q;
  logic        best_found_q;
  logic [4:0]  best_index_q;
  logic [11:0] best_key_q;
  logic        best_blocked_q;
  logic [4:0]  best_repetition_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= scan_take && scan_candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_take) begin
      stage_index_q   <= fields_index_q;
      stage_key_q     <= {field_priority_q, scan_remaining};
      stage_blocked_q <= scan_overlap || scan_blocked;
      stage_repetition_q <= scan_repetition;
    end
  end

  // Entries arrive in index order, so a strict compare keeps the lower index
  always_ff @(posedge clk) begin
    if (state_q == S_COMMIT || state_q == S_DIVIDE) begin
      best_found_q <= 1'b0;
    end else if (stage_valid_q && (!best_found_q || stage_key_q < best_key_q)) begin
      best_found_q   <= 1'b1;
      best_index_q   <= stage_index_q;
      best_key_q     <= stage_key_q;
      best_blocked_q <= stage_blocked_q;
      best_repetition_q <= stage_repetition_q;
    end
  end

  // SELECTED CANDIDATE
  // s0 and the deadline slot each take two steps, a difference or sum and
  // then the wrap, to keep one adder in each cycle.
  logic [4:0]  best_repetition;
  logic [17:0] start_slot_diff_q;
  logic [16:0] start_slot_q;
  logic [17:0] deadline_sum_q;
  logic [17:0] deadline_wrapped;
  logic [16:0] deadline_slot;
  logic [7:0]  match_q;

  assign best_repetition  = best_repetition_q;
  assign deadline_wrapped = deadline_sum_q - {1'b0, slots};
  assign deadline_slot    = deadline_wrapped[17] ? deadline_sum_q[16:0] : deadline_wrapped[16:0];

  always_ff @(posedge clk) begin
    if (state_q == S_START_SLOT) begin
      start_slot_diff_q <= {1'b0, slot_q} - {13'b0, best_repetition};
    end
    if (state_q == S_WRAP) begin
      start_slot_q <= start_slot_diff_q[17] ? 17'(start_slot_diff_q + {1'b0, slots}) : start_slot_diff_q[16:0];
    end
    if (state_q == S_MATCH) begin
      deadline_sum_q <= {1'b0, start_slot_q} + {10'b0, field_deadline_q};
    end
  end

  // CONTEXT STORAGE
  logic [1:0]  ctx_state_q        [8];
  logic [4:0]  ctx_entry_q        [8];
  logic [10:0] ctx_re_count_q     [8];
  logic [11:0] ctx_sequence_id_q  [8];
  logic [9:0]  ctx_window_start_q [8];
  logic [3:0]  ctx_start_symbol_q [8];
  logic [4:0]  ctx_end_symbol_q   [8];
  logic [5:0]  ctx_repetitions_q  [8];
  logic [3:0]  ctx_fp_shift_q     [8];
  logic [16:0] ctx_start_slot_q   [8];
  logic [16:0] ctx_deadline_q     [8];
  logic [5:0]  ctx_slot_q         [8];  // low bits of the current slot
  logic [6:0]  ctx_ns_q           [8];
  logic [4:0]  ctx_repetition_q   [8];  // current repetition
  logic        ctx_seen_q         [8];  // a symbol accepted in this repetition
  logic [3:0]  ctx_last_symbol_q  [8];
  logic        ctx_partial_q      [8];
  logic        ctx_accumulated_q  [8];
  logic [2:0]  ctx_in_flight_q    [8];

  // COMMIT DECISION
  logic       stop;
  logic [7:0] free_vector;
  logic [2:0] free_ctx;
  logic       free_any;
  logic [2:0] match_ctx;
  logic       match_any;
  logic       commit;
  logic       accept;
  logic       last_repetition;

  always_comb begin
    free_any = 1'b0;
    free_ctx = '0;
    for (int c = 7; c >= 0; c--) begin
      free_vector[c] = (ctx_state_q[c] == CTX_FREE);
      if (free_vector[c]) begin
        free_any = 1'b1;
        free_ctx = 3'(c);
      end
    end
  end

  always_comb begin
    match_any = 1'b0;
    match_ctx = '0;
    for (int c = 7; c >= 0; c--) begin
      if (match_q[c]) begin
        match_any = 1'b1;
        match_ctx = 3'(c);
      end
    end
  end

  assign commit          = (state_q == S_COMMIT) && !stop;
  assign accept          = !best_blocked_q && (match_any || free_any);
  assign last_repetition = ({1'b0, best_repetition} == field_repetitions_q - 6'd1);

  always_ff @(posedge clk) begin
    if (state_q == S_MATCH) begin
      for (int c = 0; c < 8; c++) begin
        match_q[c] <= (ctx_state_q[c] == CTX_OPEN)
                   && (ctx_entry_q[c] == best_index_q)
                   && (ctx_start_slot_q[c] == start_slot_q);
      end
    end
  end

  // EVALUATION SEQUENCE
  logic miss_late;
  logic miss_event;
  logic drop_event;
  logic eval_done_event;

  // Slot n is later than the deadline when (n - deadline) mod SLOTS lies in
  // [1, SLOTS/2). Both lie below SLOTS, so on the raw difference this is
  // 0 < diff < SLOTS/2 or diff < -SLOTS/2, which needs no adder.
  logic [17:0] minus_half_slots;

  assign minus_half_slots = 18'd0 - {1'b0, half_slots};
  assign miss_late = miss_diff_q[17]
                   ? ($signed(miss_diff_q) < $signed(minus_half_slots))
                   : (miss_diff_q != 18'd0) && (miss_diff_q[16:0] < half_slots);
  assign miss_event = (state_q == S_MISS_CHECK) && miss_late && (ctx_state_q[miss_index_q] == CTX_OPEN);

  // An AXI reset during step 1 still stops the evaluation once step 1 ends
  logic axi_reset_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_reset_seen_q <= 1'b0;
    end else if (state_q == S_IDLE) begin
      axi_reset_seen_q <= 1'b0;
    end else if (axi_in_reset) begin
      axi_reset_seen_q <= 1'b1;
    end
  end

  assign stop            = (axi_in_reset || axi_reset_seen_q) && (state_q > S_MISS_CHECK);
  assign drop_event      = commit && !accept;
  assign eval_done_event = (state_q == S_PICK) && !best_found_q && !stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q     <= S_IDLE;
      eval_busy_q <= 1'b0;
    end else if (stop) begin
      state_q     <= S_IDLE;
      eval_busy_q <= 1'b0;
    end else begin
      case (state_q)
        S_IDLE: begin
          if (doorbell_req && aclken_q) begin
            eval_busy_q <= 1'b1;
            state_q     <= S_MISS_DIFF;
          end
        end
        S_MISS_DIFF: state_q <= S_MISS_CHECK;
        S_MISS_CHECK: begin
          state_q <= (miss_index_q == 3'd7) ? S_NS : S_MISS_DIFF;
        end
        S_NS: begin
          if (remainder_done) begin
            state_q <= S_FETCH;
          end
        end
        S_FETCH:   state_q <= S_PREPARE;
        S_PREPARE: state_q <= S_START;
        S_START:   state_q <= S_DIVIDE;
        S_DIVIDE: begin
          if (remainder_done) begin
            state_q <= (entry_q == 5'(LAST_ENTRY)) ? S_SCAN : S_START;
          end
        end
        S_SCAN: begin
          if (scan_count_q == 6'(NUM_ENTRIES + 1)) begin
            state_q <= S_PICK;
          end
        end
        S_PICK: begin
          if (best_found_q) begin
            state_q <= S_START_SLOT;
          end else begin
            state_q     <= S_IDLE;
            eval_busy_q <= 1'b0;
          end
        end
        S_START_SLOT: state_q <= S_WRAP;
        S_WRAP:       state_q <= S_MATCH;
        S_MATCH:      state_q <= S_COMMIT;
        default:      state_q <= S_SCAN;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == S_IDLE && doorbell_req && aclken_q) begin
      slot_q       <= doorbell_slot;
      mu_q         <= numerology;
      miss_index_q <= '0;
    end
    if (state_q == S_MISS_DIFF) begin
      miss_diff_q <= {1'b0, slot_q} - {1'b0, ctx_deadline_q[miss_index_q]};
    end
    if (state_q == S_MISS_CHECK) begin
      miss_index_q <= miss_index_q + 3'd1;
    end
    if (state_q == S_NS && remainder_done) begin
      ns_q <= remainder_value[6:0];
    end
    // The next entry is fetched while the current one divides
    if (state_q == S_PREPARE || state_q == S_DIVIDE) begin
      offset_diff_q <= {1'b0, slot_q} - {1'b0, field_slot_offset_q};
    end
    if (state_q == S_START) begin
      divide_valid_q       <= field_valid_q;
      divide_repetitions_q <= field_repetitions_q;
    end
  end

  // Table address: entries in turn, then scans in index order, then the pick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_index_q <= '0;
      entry_q       <= '0;
      scan_count_q  <= '0;
    end else begin
      if (state_q == S_NS) begin
        table_index_q <= '0;
        entry_q       <= '0;
      end
      if (state_q == S_START) begin
        table_index_q <= (entry_q == 5'(LAST_ENTRY)) ? 5'd0 : entry_q + 5'd1;
      end
      if (state_q == S_DIVIDE && remainder_done) begin
        entry_q      <= entry_q + 5'd1;
        scan_count_q <= '0;
      end
      if (state_q == S_SCAN) begin
        scan_count_q <= scan_count_q + 6'd1;
        if (scan_count_q < 6'(LAST_ENTRY)) begin
          table_index_q <= 5'(scan_count_q + 6'd1);
        end
      end
      if (state_q == S_PICK) begin
        table_index_q <= best_index_q;
      end
      if (state_q == S_COMMIT) begin
        table_index_q <= '0;
        scan_count_q  <= '0;
      end
    end
  end

  // Candidate flags and accepted list
  always_ff @(posedge clk) begin
    if (state_q == S_IDLE && doorbell_req && aclken_q) begin
      accepted_valid_q <= 1'b0;
    end
    if (commit && accept) begin
      accepted_valid_q        <= 1'b1;
      accepted_layer_q        <= field_layer_q;
      accepted_start_symbol_q <= field_start_symbol_q;
      accepted_end_symbol_q   <= field_end_symbol;
      accepted_comb_q         <= field_comb_q;
      accepted_comb_offset_q  <= field_comb_offset_q;
    end
  end

  for (genvar e = 0; e < NUM_ENTRIES; e++) begin : g_candidate
    always_ff @(posedge clk) begin
      if (state_q == S_DIVIDE && remainder_done && entry_q == e[4:0]) begin
        candidate_q[e]  <= divide_valid_q && (remainder_value < {11'b0, divide_repetitions_q});
        repetition_q[e] <= remainder_value[4:0];
        taken_q[e]      <= 1'b0;
        blocked_q[e]    <= 1'b0;
      end else begin
        if (stage_valid_q && stage_index_q == e[4:0] && stage_blocked_q) begin
          blocked_q[e] <= 1'b1;
        end
        if (state_q == S_COMMIT && best_index_q == e[4:0]) begin
          taken_q[e] <= 1'b1;
        end
      end
    end
  end

  // DATAPATH EVENTS
  logic [7:0] start_hit;
  logic [7:0] abandon_hit;
  logic [7:0] done_hit;
  logic [7:0] p5_hit;
  logic [7:0] release_hit;
  logic [2:0] in_flight_next [8];
  logic [2:0] push_ctx;

  for (genvar c = 0; c < 8; c++) begin : g_event
    assign start_hit[c]      = sym_start && (sym_start_ctx == c[2:0]);
    assign abandon_hit[c]    = sym_abandon && (sym_abandon_ctx == c[2:0]);
    assign done_hit[c]       = sym_done && (sym_done_ctx == c[2:0]);
    assign p5_hit[c]         = p5_start && (p5_ctx == c[2:0]);
    assign release_hit[c]    = push && (push_ctx == c[2:0]);
    assign in_flight_next[c] = ctx_in_flight_q[c] + {2'b0, start_hit[c]} - {2'b0, done_hit[c]} - {2'b0, abandon_hit[c]};
  end

  // CONTEXTS
  for (genvar c = 0; c < 8; c++) begin : g_context
    logic       allocate;
    logic       move;
    logic       drop_hit;
    logic       miss;
    logic       symbol_gap;
    logic       symbol_closes;
    logic       repetition_short;
    logic [3:0] expected_symbol;

    assign allocate         = commit && accept && !match_any && (free_ctx == c[2:0]);
    assign move             = commit && accept && match_any && (match_ctx == c[2:0])
                            && (ctx_repetition_q[c] != best_repetition);
    assign drop_hit         = drop_event && match_any && (match_ctx == c[2:0]);
    assign miss             = miss_event && (miss_index_q == c[2:0]);
    assign expected_symbol  = ctx_seen_q[c] ? ctx_last_symbol_q[c] + 4'd1 : ctx_start_symbol_q[c];
    assign symbol_gap       = start_hit[c] && (sym_start_symbol != expected_symbol);
    assign symbol_closes    = start_hit[c]
                            && ({1'b0, ctx_repetition_q[c]} == ctx_repetitions_q[c] - 6'd1)
                            && ({1'b0, sym_start_symbol} == ctx_end_symbol_q[c] - 5'd1);
    assign repetition_short = !ctx_seen_q[c] || ({1'b0, ctx_last_symbol_q[c]} != ctx_end_symbol_q[c] - 5'd1)
                            || (best_repetition != ctx_repetition_q[c] + 5'd1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctx_state_q[c]     <= CTX_FREE;
        ctx_in_flight_q[c] <= '0;
      end else begin
        ctx_in_flight_q[c] <= in_flight_next[c];
        if (release_hit[c]) begin
          ctx_state_q[c] <= CTX_FREE;
        end else if (allocate) begin
          ctx_state_q[c] <= CTX_OPEN;
        end else if (miss) begin
          ctx_state_q[c] <= CTX_MISSED;
        end else if (symbol_closes || (drop_hit && last_repetition)) begin
          ctx_state_q[c] <= CTX_CLOSING;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        ctx_entry_q[c]        <= best_index_q;
        ctx_re_count_q[c]     <= field_re_count;
        ctx_sequence_id_q[c]  <= field_sequence_id_q;
        ctx_window_start_q[c] <= field_window_start_q;
        ctx_start_symbol_q[c] <= field_start_symbol_q;
        ctx_end_symbol_q[c]   <= field_end_symbol;
        ctx_repetitions_q[c]  <= field_repetitions_q;
        ctx_fp_shift_q[c]     <= field_fp_shift_q;
        ctx_start_slot_q[c]   <= start_slot_q;
        ctx_deadline_q[c]     <= deadline_slot;
      end

      if (allocate || move) begin
        ctx_slot_q[c]       <= slot_q[5:0];
        ctx_ns_q[c]         <= ns_q;
        ctx_repetition_q[c] <= best_repetition;
      end

      if (allocate || move) begin
        ctx_seen_q[c] <= 1'b0;
      end else if (start_hit[c]) begin
        ctx_seen_q[c]        <= 1'b1;
        ctx_last_symbol_q[c] <= sym_start_symbol;
      end

      if (allocate) begin
        ctx_partial_q[c] <= (best_repetition != 5'd0);
      end else if ((move && repetition_short) || drop_hit || miss || abandon_hit[c] || symbol_gap) begin
        ctx_partial_q[c] <= 1'b1;
      end

      if (allocate) begin
        ctx_accumulated_q[c] <= 1'b0;
      end else if (p5_hit[c] && ctx_state_q[c] != CTX_MISSED) begin
        ctx_accumulated_q[c] <= 1'b1;
      end
    end
  end

  // SYMBOL LOOKUP
  always_comb begin
    lookup_hit          = 1'b0;
    lookup_ctx          = '0;
    lookup_re_count     = '0;
    lookup_sequence_id  = '0;
    lookup_ns           = '0;
    lookup_window_start = '0;
    for (int c = 7; c >= 0; c--) begin
      if ((ctx_state_q[c] == CTX_OPEN)
          && (ctx_entry_q[c] == lookup_entry)
          && (ctx_slot_q[c] == lookup_slot)
          && (lookup_symbol >= ctx_start_symbol_q[c])
          && ({1'b0, lookup_symbol} < ctx_end_symbol_q[c])
          && (!ctx_seen_q[c] || lookup_symbol > ctx_last_symbol_q[c])) begin
        lookup_hit          = 1'b1;
        lookup_ctx          = 3'(c);
        lookup_re_count     = ctx_re_count_q[c];
        lookup_sequence_id  = ctx_sequence_id_q[c];
        lookup_ns           = ctx_ns_q[c];
        lookup_window_start = ctx_window_start_q[c];
      end
    end
  end

  // PASS 5 ANSWER
  always_comb begin
    p5_discard = 1'b0;
    p5_first   = 1'b0;
    for (int c = 0; c < 8; c++) begin
      if (p5_ctx == c[2:0]) begin
        p5_discard = (ctx_state_q[c] == CTX_MISSED);
        p5_first   = !ctx_accumulated_q[c];
      end
    end
  end

  // SCAN REQUEST
  // The request looks at the next symbol count, so the scan starts one
  // cycle after the last symbol leaves the accumulator.
  logic       scan_start_q;
  logic [2:0] scan_ctx_q;
  logic [3:0] scan_shift_q;
  logic       scan_busy_q;
  logic [7:0] scan_ready;
  logic       scan_ready_any;
  logic [2:0] scan_pick;
  logic       scan_request;

  logic [7:0] direct_ready;
  logic       direct_ready_any;
  logic [2:0] direct_ctx;
  logic       direct_push;

  always_comb begin
    scan_ready_any   = 1'b0;
    scan_pick        = '0;
    direct_ready_any = 1'b0;
    direct_ctx       = '0;
    for (int c = 7; c >= 0; c--) begin
      scan_ready[c]   = (ctx_state_q[c] == CTX_CLOSING) && ctx_accumulated_q[c] && (in_flight_next[c] == 3'd0);
      direct_ready[c] = ((ctx_state_q[c] == CTX_MISSED) || (ctx_state_q[c] == CTX_CLOSING && !ctx_accumulated_q[c]))
                     && (ctx_in_flight_q[c] == 3'd0);
      if (scan_ready[c]) begin
        scan_ready_any = 1'b1;
        scan_pick      = 3'(c);
      end
      if (direct_ready[c]) begin
        direct_ready_any = 1'b1;
        direct_ctx       = 3'(c);
      end
    end
  end

  // A running scan holds one queue word for its result
  assign direct_push  = direct_ready_any && !scan_done && (queue_space > {2'b0, scan_busy_q});
  assign scan_request = scan_ready_any && !scan_busy_q && (queue_space > {2'b0, direct_push});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_start_q <= 1'b0;
      scan_busy_q  <= 1'b0;
    end else begin
      scan_start_q <= scan_request;
      if (scan_request) begin
        scan_busy_q <= 1'b1;
      end else if (scan_done) begin
        scan_busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_request) begin
      scan_ctx_q   <= scan_pick;
      scan_shift_q <= ctx_fp_shift_q[scan_pick];
    end
  end

  // RESULT WORD
  logic        push_missed;
  logic        push_partial;
  logic [31:0] push_peak;

  assign push_ctx     = scan_done ? scan_ctx_q : direct_ctx;
  assign push         = scan_done || direct_push;
  assign push_missed  = !scan_done && (ctx_state_q[direct_ctx] == CTX_MISSED);
  assign push_partial = scan_done ? ctx_partial_q[scan_ctx_q] : 1'b1;
  assign push_peak    = scan_done ? {scan_first_tap, scan_peak_tap, scan_peak_power} : 32'b0;
  assign push_data    = {ctx_start_slot_q[push_ctx], 5'b0, push_missed, push_partial, push_ctx,
                         ctx_entry_q[push_ctx], push_peak};

  // COUNTERS
  logic [15:0] miss_count_q;
  logic [15:0] abandon_count_q;
  logic [15:0] drop_count_q [NUM_ENTRIES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_count_q    <= '0;
      abandon_count_q <= '0;
    end else begin
      if (miss_event && miss_count_q != 16'hFFFF) begin
        miss_count_q <= miss_count_q + 16'd1;
      end
      if (sym_abandon && abandon_count_q != 16'hFFFF) begin
        abandon_count_q <= abandon_count_q + 16'd1;
      end
    end
  end

  for (genvar e = 0; e < NUM_ENTRIES; e++) begin : g_drop_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drop_count_q[e] <= '0;
      end else if (drop_event && best_index_q == e[4:0] && drop_count_q[e] != 16'hFFFF) begin
        drop_count_q[e] <= drop_count_q[e] + 16'd1;
      end
    end
    assign drop_count[16*e +: 16] = drop_count_q[e];
  end

  // INTERRUPT STATUS
  // An event in the same cycle as a clear keeps its bit set
  logic [4:0] irq_status_q;
  logic [4:0] irq_event;
  logic [4:0] irq_clear;

  assign irq_event = {sym_abandon, push, miss_event, drop_event, eval_done_event};
  assign irq_clear = (irq_clear_req && aclken_q) ? irq_clear_mask : 5'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status_q <= '0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_event;
    end
  end

  // OUTPUTS
  for (genvar c = 0; c < 8; c++) begin : g_busy
    assign context_busy[c] = (ctx_state_q[c] != CTX_FREE);
  end

  assign eval_busy     = eval_busy_q;
  assign table_index   = table_index_q;
  assign scan_start    = scan_start_q;
  assign scan_ctx      = scan_ctx_q;
  assign scan_shift    = scan_shift_q;
  assign irq_status    = irq_status_q;
  assign miss_count    = miss_count_q;
  assign abandon_count = abandon_count_q;

endmodule
