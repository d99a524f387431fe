// PRS resource table with its write checks and two read ports.
module prs_resource_table #(
  parameter int NUM_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  numerology,

  input  logic        write_en,
  input  logic [4:0]  write_index,
  input  logic [1:0]  write_word,
  input  logic [31:0] write_data,
  output logic        write_allowed,

  input  logic [4:0]  read_index,
  input  logic [1:0]  read_word,
  output logic [31:0] read_data,
  output logic        any_valid,

  input  logic [4:0]  table_index,
  output logic        table_valid,
  output logic [1:0]  table_layer,
  output logic [3:0]  table_priority,
  output logic [5:0]  table_repetitions,
  output logic [3:0]  table_start_symbol,
  output logic [3:0]  table_num_symbols,
  output logic [3:0]  table_comb,
  output logic [3:0]  table_comb_offset,
  output logic [16:0] table_period,
  output logic [3:0]  table_fp_shift,
  output logic [16:0] table_slot_offset,
  output logic [7:0]  table_deadline,
  output logic [9:0]  table_prb_count,
  output logic [11:0] table_sequence_id,
  output logic [9:0]  table_window_start
);

  // ENTRY STORAGE
  logic        valid_q        [NUM_ENTRIES];
  logic [1:0]  layer_q        [NUM_ENTRIES];
  logic [3:0]  priority_q     [NUM_ENTRIES];
  logic [5:0]  repetitions_q  [NUM_ENTRIES];
  logic [3:0]  start_symbol_q [NUM_ENTRIES];
  logic [3:0]  num_symbols_q  [NUM_ENTRIES];
  logic [3:0]  comb_q         [NUM_ENTRIES];
  logic [3:0]  comb_offset_q  [NUM_ENTRIES];
  logic [16:0] period_q       [NUM_ENTRIES];
  logic [3:0]  fp_shift_q     [NUM_ENTRIES];
  logic [16:0] slot_offset_q  [NUM_ENTRIES];
  logic [7:0]  deadline_q     [NUM_ENTRIES];
  logic [9:0]  prb_count_q    [NUM_ENTRIES];
  logic [11:0] sequence_id_q  [NUM_ENTRIES];
  logic [9:0]  window_start_q [NUM_ENTRIES];

  for (genvar e = 0; e < NUM_ENTRIES; e++) begin : g_entry
    logic selected;

    assign selected = write_en && (write_index == e[4:0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[e]        <= 1'b0;
        layer_q[e]        <= '0;
        priority_q[e]     <= '0;
        repetitions_q[e]  <= '0;
        start_symbol_q[e] <= '0;
        num_symbols_q[e]  <= '0;
        comb_q[e]         <= '0;
        comb_offset_q[e]  <= '0;
        period_q[e]       <= '0;
        fp_shift_q[e]     <= '0;
        slot_offset_q[e]  <= '0;
        deadline_q[e]     <= '0;
        prb_count_q[e]    <= '0;
        sequence_id_q[e]  <= '0;
        window_start_q[e] <= '0;
      end else if (selected) begin
        case (write_word)
          2'd0: begin
            valid_q[e]        <= write_data[0];
            layer_q[e]        <= write_data[2:1];
            priority_q[e]     <= write_data[7:4];
            repetitions_q[e]  <= write_data[13:8];
            start_symbol_q[e] <= write_data[19:16];
            num_symbols_q[e]  <= write_data[23:20];
            comb_q[e]         <= write_data[27:24];
            comb_offset_q[e]  <= write_data[31:28];
          end
          2'd1: begin
            period_q[e]   <= write_data[16:0];
            fp_shift_q[e] <= write_data[27:24];
          end
          2'd2: begin
            slot_offset_q[e] <= write_data[16:0];
            deadline_q[e]    <= write_data[31:24];
          end
          default: begin
            prb_count_q[e]    <= write_data[9:0];
            sequence_id_q[e]  <= write_data[21:10];
            window_start_q[e] <= write_data[31:22];
          end
        endcase
      end
    end
  end

  // WRITE CHECKS
  logic        target_valid;
  logic [16:0] target_period;
  logic [16:0] target_slot_offset;
  logic [7:0]  target_deadline;
  logic [9:0]  target_prb_count;

  always_comb begin
    target_valid       = 1'b0;
    target_period      = '0;
    target_slot_offset = '0;
    target_deadline    = '0;
    target_prb_count   = '0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      if (write_index == e[4:0]) begin
        target_valid       = valid_q[e];
        target_period      = period_q[e];
        target_slot_offset = slot_offset_q[e];
        target_deadline    = deadline_q[e];
        target_prb_count   = prb_count_q[e];
      end
    end
  end

  logic [5:0]  new_repetitions;
  logic [3:0]  new_start_symbol;
  logic [3:0]  new_num_symbols;
  logic [3:0]  new_comb;
  logic [3:0]  new_comb_offset;
  logic [16:0] slots;
  logic [12:0] new_re_count;
  logic        comb_ok;
  logic        symbols_ok;
  logic        repetitions_ok;
  logic        re_count_ok;
  logic        period_ok;
  logic        enable_ok;

  assign new_repetitions  = write_data[13:8];
  assign new_start_symbol = write_data[19:16];
  assign new_num_symbols  = write_data[23:20];
  assign new_comb         = write_data[27:24];
  assign new_comb_offset  = write_data[31:28];
  assign slots            = 17'd10240 << numerology;

  always_comb begin
    case (new_comb)
      4'd2:    new_re_count = {1'b0, target_prb_count, 2'b0} + {2'b0, target_prb_count, 1'b0};
      4'd4:    new_re_count = {2'b0, target_prb_count, 1'b0} + {3'b0, target_prb_count};
      4'd6:    new_re_count = {2'b0, target_prb_count, 1'b0};
      default: new_re_count = {3'b0, target_prb_count};
    endcase
  end

  assign comb_ok        = (new_comb == 4'd2) || (new_comb == 4'd4) || (new_comb == 4'd6) || (new_comb == 4'd12);
  assign symbols_ok     = (new_num_symbols != 4'd0) && ({1'b0, new_start_symbol} + {1'b0, new_num_symbols} <= 5'd14);
  assign repetitions_ok = (new_repetitions != 6'd0) && (new_repetitions <= 6'd32);
  assign re_count_ok    = (target_prb_count != 10'd0) && (new_re_count <= 13'd1024);
  assign period_ok      = ({11'b0, new_repetitions} <= target_period) && (target_period <= slots);
  assign enable_ok      = comb_ok
                       && (new_comb_offset < new_comb)
                       && symbols_ok
                       && repetitions_ok
                       && re_count_ok
                       && period_ok
                       && (target_slot_offset < target_period)
                       && ({2'b0, new_repetitions} <= target_deadline);

  // Word 0 with VALID clear always goes in, words 1 to 3 only while invalid
  assign write_allowed = (write_word == 2'd0) ? (!write_data[0] || enable_ok) : !target_valid;

  // AXI READ PORT
  always_comb begin
    read_data = '0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      if (read_index == e[4:0]) begin
        case (read_word)
          2'd0:    read_data = {comb_offset_q[e], comb_q[e], num_symbols_q[e], start_symbol_q[e],
                                2'b0, repetitions_q[e], priority_q[e], 1'b0, layer_q[e], valid_q[e]};
          2'd1:    read_data = {4'b0, fp_shift_q[e], 7'b0, period_q[e]};
          2'd2:    read_data = {deadline_q[e], 7'b0, slot_offset_q[e]};
          default: read_data = {window_start_q[e], sequence_id_q[e], prb_count_q[e]};
        endcase
      end
    end
  end

  always_comb begin
    any_valid = 1'b0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      any_valid = any_valid | valid_q[e];
    end
  end

  // SCHEDULER READ PORT
  always_comb begin
    table_valid        = 1'b0;
    table_layer        = '0;
    table_priority     = '0;
    table_repetitions  = '0;
    table_start_symbol = '0;
    table_num_symbols  = '0;
    table_comb         = '0;
    table_comb_offset  = '0;
    table_period       = '0;
    table_fp_shift     = '0;
    table_slot_offset  = '0;
    table_deadline     = '0;
    table_prb_count    = '0;
    table_sequence_id  = '0;
    table_window_start = '0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      if (table_index == e[4:0]) begin
        table_valid        = valid_q[e];
        table_layer        = layer_q[e];
        table_priority     = priority_q[e];
        table_repetitions  = repetitions_q[e];
        table_start_symbol = start_symbol_q[e];
        table_num_symbols  = num_symbols_q[e];
        table_comb         = comb_q[e];
        table_comb_offset  = comb_offset_q[e];
        table_period       = period_q[e];
        table_fp_shift     = fp_shift_q[e];
        table_slot_offset  = slot_offset_q[e];
        table_deadline     = deadline_q[e];
        table_prb_count    = prb_count_q[e];
        table_sequence_id  = sequence_id_q[e];
        table_window_start = window_start_q[e];
      end
    end
  end

endmodule
