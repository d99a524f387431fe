// IFFT unit: pass sequencing, bank and twiddle pins, and the butterfly pipeline.
module prs_ifft_ctrl (
  input  logic              clk,
  input  logic              rst_n,

  // intake
  output logic              intake_set_ready,
  input  logic              intake_start,
  input  logic              intake_write,
  input  logic [3:0][7:0]   intake_write_address,
  input  logic [3:0][31:0]  intake_write_data,
  input  logic              intake_done,
  input  logic [2:0]        intake_done_ctx,
  input  logic [10:0]       intake_done_re_count,
  input  logic [9:0]        intake_done_window_start,
  input  logic              intake_abandon,

  // twiddle load
  input  logic              tw_write,
  input  logic [7:0]        tw_index,
  input  logic [95:0]       tw_data,

  // scheduler
  output logic              p5_start,
  output logic [2:0]        p5_ctx,
  input  logic              p5_discard,
  input  logic              p5_first,
  output logic              ifft_busy,

  // accumulator
  output logic              tap_valid,
  output logic [7:0]        tap_index,
  output logic [31:0]       tap_data,
  output logic [2:0]        tap_ctx,
  output logic              tap_first,
  output logic              tap_discard,
  output logic              tap_last,

  // bank set A
  output logic [3:0]        bank_a_enable,
  output logic [3:0]        bank_a_write,
  output logic [3:0][7:0]   bank_a_address,
  output logic [3:0][31:0]  bank_a_write_data,
  input  logic [3:0][31:0]  bank_a_read_data,

  // bank set B
  output logic [3:0]        bank_b_enable,
  output logic [3:0]        bank_b_write,
  output logic [3:0][7:0]   bank_b_address,
  output logic [3:0][31:0]  bank_b_write_data,
  input  logic [3:0][31:0]  bank_b_read_data,

  // twiddle RAM
  output logic              twiddle_enable,
  output logic              twiddle_write,
  output logic [7:0]        twiddle_address,
  output logic [127:0]      twiddle_write_data,
  input  logic [127:0]      twiddle_read_data
);

  typedef struct packed {
    logic [2:0] pass;       // 1 to 5
    logic       read_set;   // 1 = set B; the other set is written
    logic [7:0] butterfly;  // b, giving the points of the butterfly
    logic [1:0] rotation;   // digit sum of b, mod 4
    logic [7:0] count;      // issue count, the tap index in pass 5
    logic [1:0] select;     // window output in pass 5
  } tag_t;

  localparam logic [3:0] GAP_CYCLES = 4'd9;

  // ADDRESS HELPERS
  // Word of operand i: the point with digit i inserted at digit pass - 1, shifted right by 2
  function automatic logic [7:0] word_address(input logic [2:0] pass, input logic [7:0] butterfly,
                                              input logic [1:0] position);
    case (pass)
      3'd2:    return {butterfly[7:2], position};
      3'd3:    return {butterfly[7:4], position, butterfly[3:2]};
      3'd4:    return {butterfly[7:6], position, butterfly[5:2]};
      3'd5:    return {position, butterfly[7:2]};
      default: return butterfly;
    endcase
  endfunction

  function automatic logic [3:0][7:0] bank_address(input logic [2:0] pass, input logic [7:0] butterfly,
                                                   input logic [1:0] rotation);
    for (int bank = 0; bank < 4; bank++)
      bank_address[bank] = word_address(pass, butterfly, 2'(bank) - rotation);
  endfunction

  // PASS SEQUENCER
  logic [2:0]  pass_q;            // 0 when idle
  logic [7:0]  count_q;
  logic [3:0]  gap_q;             // cycles left before the next pass may issue
  logic        home_q;            // set that holds the symbol's input and its pass 5 read
  logic [2:0]  ctx_q;
  logic [10:0] re_count_q;
  logic [9:0]  window_start_q;

  logic        pending_q;         // an intake-complete symbol waits for pass 1
  logic        pending_set_q;
  logic [2:0]  pending_ctx_q;
  logic [10:0] pending_re_count_q;
  logic [9:0]  pending_window_start_q;

  logic        intake_active_q;
  logic        intake_set_q;

  logic issue;
  logic last_issue;
  logic start_now;                // pass 1 of the intake's symbol starts at this edge
  logic start_pending;            // pass 1 of the waiting symbol starts at this edge
  logic sequencer_free;           // no pass will issue after this edge

  assign issue          = (pass_q != 3'd0) && (gap_q == 4'd0) && !tw_write;
  assign last_issue     = issue && (count_q == 8'd255);
  assign sequencer_free = (pass_q == 3'd0) || (last_issue && pass_q == 3'd5);
  assign start_pending  = sequencer_free && pending_q;
  assign start_now      = sequencer_free && !pending_q && intake_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_q  <= 3'd0;
      count_q <= 8'd0;
      gap_q   <= 4'd0;
      home_q  <= 1'b1;
    end else begin
      if (gap_q != 4'd0)
        gap_q <= gap_q - 4'd1;

      if (issue)
        count_q <= count_q + 8'd1;

      if (start_pending || start_now) begin
        pass_q <= 3'd1;
        gap_q  <= 4'd0;
        home_q <= start_pending ? pending_set_q : intake_set_q;
      end else if (last_issue) begin
        if (pass_q == 3'd5) begin
          pass_q <= 3'd0;
        end else begin
          pass_q <= pass_q + 3'd1;
          gap_q  <= GAP_CYCLES;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_pending) begin
      ctx_q          <= pending_ctx_q;
      re_count_q     <= pending_re_count_q;
      window_start_q <= pending_window_start_q;
    end else if (start_now) begin
      ctx_q          <= intake_done_ctx;
      re_count_q     <= intake_done_re_count;
      window_start_q <= intake_done_window_start;
    end
  end

  // INTAKE SET RESERVATION
  // A set is free while no symbol waits and the IFFT is idle or in pass 5,
  // which reads only the home set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_active_q <= 1'b0;
      intake_set_q    <= 1'b0;
      pending_q       <= 1'b0;
      pending_set_q   <= 1'b0;
    end else begin
      if (intake_start) begin
        intake_active_q <= 1'b1;
        if (!intake_active_q)
          intake_set_q <= !home_q;
      end else if (intake_done || intake_abandon) begin
        intake_active_q <= 1'b0;
      end

      if (intake_done && !start_now) begin
        pending_q     <= 1'b1;
        pending_set_q <= intake_set_q;
      end else if (start_pending) begin
        pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (intake_done && !start_now) begin
      pending_ctx_q          <= intake_done_ctx;
      pending_re_count_q     <= intake_done_re_count;
      pending_window_start_q <= intake_done_window_start;
    end
  end

  assign intake_set_ready = !intake_active_q && !pending_q && (pass_q == 3'd0 || pass_q == 3'd5);

  // ISSUE STAGE
  tag_t       issue_tag;
  logic [9:0] window_point;
  logic [3:0] issue_zero;
  logic [7:0] issue_twiddle;

  assign window_point = window_start_q + {2'd0, count_q};

  always_comb begin
    issue_tag.pass      = pass_q;
    issue_tag.read_set  = home_q ^ !pass_q[0];
    issue_tag.butterfly = (pass_q == 3'd5) ? window_point[7:0] : count_q;
    issue_tag.rotation  = issue_tag.butterfly[1:0] + issue_tag.butterfly[3:2]
                        + issue_tag.butterfly[5:4] + issue_tag.butterfly[7:6];
    issue_tag.count     = count_q;
    issue_tag.select    = window_point[9:8];
  end

  // Pass 1 reads point 4b + i, natural index i * 256 + rev4(b), as zero from N_RE on
  for (genvar i = 0; i < 4; i++) begin : g_zero
    logic [9:0] natural_index;
    assign natural_index = {2'(i), count_q[1:0], count_q[3:2], count_q[5:4], count_q[7:6]};
    assign issue_zero[i] = (pass_q == 3'd1) && ({1'b0, natural_index} >= re_count_q);
  end

  always_comb begin
    case (pass_q)
      3'd2:    issue_twiddle = {count_q[1:0], 6'd0};
      3'd3:    issue_twiddle = {count_q[3:0], 4'd0};
      3'd4:    issue_twiddle = {count_q[5:0], 2'd0};
      3'd5:    issue_twiddle = window_point[7:0];
      default: issue_twiddle = 8'd0;
    endcase
  end

  // CONTROL PIPELINE
  // One tag per stage, named after the register edge it leaves
  logic issue_valid_q, read_valid_q, capture_valid_q, operand_valid_q;
  logic product_valid_q, sum_valid_q, level1_valid_q, level2_valid_q, scaled_valid_q;
  tag_t issue_tag_q, read_tag_q, capture_tag_q, operand_tag_q;
  tag_t product_tag_q, sum_tag_q, level1_tag_q, level2_tag_q;
  logic [2:0] scaled_pass_q;
  logic       scaled_set_q;
  logic [7:0] scaled_butterfly_q;
  logic [1:0] scaled_rotation_q;
  logic [3:0] issue_zero_q, read_zero_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q   <= 1'b0;
      read_valid_q    <= 1'b0;
      capture_valid_q <= 1'b0;
      operand_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      sum_valid_q     <= 1'b0;
      level1_valid_q  <= 1'b0;
      level2_valid_q  <= 1'b0;
      scaled_valid_q  <= 1'b0;
    end else begin
      issue_valid_q   <= issue;
      read_valid_q    <= issue_valid_q;
      capture_valid_q <= read_valid_q;
      operand_valid_q <= capture_valid_q;
      product_valid_q <= operand_valid_q;
      sum_valid_q     <= product_valid_q;
      level1_valid_q  <= sum_valid_q;
      level2_valid_q  <= level1_valid_q;
      scaled_valid_q  <= level2_valid_q && (level2_tag_q.pass != 3'd5);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_tag_q  <= issue_tag;
      issue_zero_q <= issue_zero;
    end
    if (issue_valid_q) begin
      read_tag_q  <= issue_tag_q;
      read_zero_q <= issue_zero_q;
    end
    if (read_valid_q)
      capture_tag_q <= read_tag_q;
    if (capture_valid_q)
      operand_tag_q <= capture_tag_q;
    if (operand_valid_q)
      product_tag_q <= operand_tag_q;
    if (product_valid_q)
      sum_tag_q <= product_tag_q;
    if (sum_valid_q)
      level1_tag_q <= sum_tag_q;
    if (level1_valid_q)
      level2_tag_q <= level1_tag_q;
    if (level2_valid_q) begin
      scaled_pass_q      <= level2_tag_q.pass;
      scaled_set_q       <= level2_tag_q.read_set;
      scaled_butterfly_q <= level2_tag_q.butterfly;
      scaled_rotation_q  <= level2_tag_q.rotation;
    end
  end

  // READ CAPTURE
  // Bank data is valid only in the cycle after a read, so each set's capture
  // registers load only when that set was read.
  logic [3:0][31:0] capture_a_q;
  logic [3:0][31:0] capture_b_q;
  logic [95:0]      capture_twiddle_q;
  logic [3:0]       capture_zero_q;

  always_ff @(posedge clk) begin
    if (read_valid_q && !read_tag_q.read_set)
      capture_a_q <= bank_a_read_data;
    if (read_valid_q && read_tag_q.read_set)
      capture_b_q <= bank_b_read_data;
    if (read_valid_q) begin
      capture_twiddle_q <= twiddle_read_data[95:0];
      capture_zero_q    <= read_zero_q;
    end
  end

  // DATAPATH
  logic             level2_tap;
  logic [3:0][31:0] result_data;
  logic [31:0]      tap_data_q;

  assign level2_tap = level2_valid_q && (level2_tag_q.pass == 3'd5);

  prs_ifft_datapath u_datapath (
    .clk              (clk),
    .capture_valid    (capture_valid_q),
    .operand_valid    (operand_valid_q),
    .product_valid    (product_valid_q),
    .sum_valid        (sum_valid_q),
    .level1_valid     (level1_valid_q),
    .scaled_load      (level2_valid_q && !level2_tap),
    .tap_load         (level2_tap),
    .capture_a        (capture_a_q),
    .capture_b        (capture_b_q),
    .twiddle_capture  (capture_twiddle_q),
    .capture_set      (capture_tag_q.read_set),
    .capture_rotation (capture_tag_q.rotation),
    .capture_zero     (capture_zero_q),
    .tap_select       (level2_tag_q.select),
    .write_rotation   (scaled_rotation_q),
    .write_data       (result_data),
    .tap_data         (tap_data_q)
  );

  // BANK PINS
  // Per set, in any cycle only one of the intake, the issue and the write
  // stage can address it, which the assertions below check.
  logic [1:0]            intake_hit;
  logic [1:0]            read_hit;
  logic [1:0]            write_hit;
  logic [3:0][7:0]       read_address;
  logic [3:0][7:0]       write_address;
  logic [1:0][3:0]       bank_enable_q;
  logic [1:0][3:0]       bank_write_q;
  logic [1:0][3:0][7:0]  bank_address_q;
  logic [1:0][3:0][31:0] bank_write_data_q;

  assign read_address  = bank_address(issue_tag.pass, issue_tag.butterfly, issue_tag.rotation);
  assign write_address = bank_address(scaled_pass_q, scaled_butterfly_q, scaled_rotation_q);

  for (genvar set = 0; set < 2; set++) begin : g_set
    assign intake_hit[set] = intake_write && intake_active_q && (intake_set_q == 1'(set));
    assign read_hit[set]   = issue && (issue_tag.read_set == 1'(set));
    assign write_hit[set]  = scaled_valid_q && (scaled_set_q != 1'(set));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable_q[set] <= 4'd0;
        bank_write_q[set]  <= 4'd0;
      end else begin
        bank_enable_q[set] <= {4{intake_hit[set] || read_hit[set] || write_hit[set]}};
        bank_write_q[set]  <= {4{intake_hit[set] || write_hit[set]}};
      end
    end

    always_ff @(posedge clk) begin
      if (intake_hit[set])
        bank_address_q[set] <= intake_write_address;
      else if (read_hit[set])
        bank_address_q[set] <= read_address;
      else if (write_hit[set])
        bank_address_q[set] <= write_address;

      if (intake_hit[set])
        bank_write_data_q[set] <= intake_write_data;
      else if (write_hit[set])
        bank_write_data_q[set] <= result_data;
    end
  end

  assign bank_a_enable     = bank_enable_q[0];
  assign bank_a_write      = bank_write_q[0];
  assign bank_a_address    = bank_address_q[0];
  assign bank_a_write_data = bank_write_data_q[0];
  assign bank_b_enable     = bank_enable_q[1];
  assign bank_b_write      = bank_write_q[1];
  assign bank_b_address    = bank_address_q[1];
  assign bank_b_write_data = bank_write_data_q[1];

  // TWIDDLE PINS
  // A load takes the pins in place of an issue; bits 127:96 are stored as zero.
  logic        twiddle_enable_q;
  logic        twiddle_write_q;
  logic [7:0]  twiddle_address_q;
  logic [95:0] twiddle_write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle_enable_q <= 1'b0;
      twiddle_write_q  <= 1'b0;
    end else begin
      twiddle_enable_q <= tw_write || issue;
      twiddle_write_q  <= tw_write;
    end
  end

  always_ff @(posedge clk) begin
    if (tw_write) begin
      twiddle_address_q    <= tw_index;
      twiddle_write_data_q <= tw_data;
    end else if (issue) begin
      twiddle_address_q <= issue_twiddle;
    end
  end

  assign twiddle_enable     = twiddle_enable_q;
  assign twiddle_write      = twiddle_write_q;
  assign twiddle_address    = twiddle_address_q;
  assign twiddle_write_data = {32'd0, twiddle_write_data_q};

  // PASS 5 HANDSHAKE AND TAPS
  logic       p5_start_q;
  logic [2:0] p5_ctx_q;
  logic       p5_discard_q;
  logic       p5_first_q;
  logic       tap_valid_q;
  logic [7:0] tap_index_q;
  logic       tap_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_start_q  <= 1'b0;
      tap_valid_q <= 1'b0;
    end else begin
      p5_start_q  <= last_issue && (pass_q == 3'd4);
      tap_valid_q <= level2_tap;
    end
  end

  always_ff @(posedge clk) begin
    if (last_issue && pass_q == 3'd4)
      p5_ctx_q <= ctx_q;
    if (p5_start_q) begin
      p5_discard_q <= p5_discard;
      p5_first_q   <= p5_first;
    end
    if (level2_tap) begin
      tap_index_q <= level2_tag_q.count;
      tap_last_q  <= (level2_tag_q.count == 8'd255);
    end
  end

  assign p5_start    = p5_start_q;
  assign p5_ctx      = p5_ctx_q;
  assign tap_valid   = tap_valid_q;
  assign tap_index   = tap_index_q;
  assign tap_data    = tap_data_q;
  assign tap_ctx     = p5_ctx_q;
  assign tap_first   = p5_first_q;
  assign tap_discard = p5_discard_q;
  assign tap_last    = tap_last_q;

  // BUSY
  assign ifft_busy = (pass_q != 3'd0) || pending_q || issue_valid_q || read_valid_q
                   || capture_valid_q || operand_valid_q || product_valid_q || sum_valid_q
                   || level1_valid_q || level2_valid_q || tap_valid_q;

  // PROTOCOL CHECKS
  no_bank_conflict: assert property (@(posedge clk) disable iff (!rst_n)
    !(intake_hit[0] && (read_hit[0] || write_hit[0])) && !(read_hit[0] && write_hit[0])
    && !(intake_hit[1] && (read_hit[1] || write_hit[1])) && !(read_hit[1] && write_hit[1]));

  start_when_ready: assert property (@(posedge clk) disable iff (!rst_n)
    !intake_start || intake_set_ready || intake_abandon);

  done_while_active: assert property (@(posedge clk) disable iff (!rst_n)
    !intake_done || (intake_active_q && !pending_q));

  write_while_active: assert property (@(posedge clk) disable iff (!rst_n)
    !intake_write || intake_active_q);

endmodule
