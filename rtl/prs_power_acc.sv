// Tap power and window accumulation, owner of the accumulator RAM pins.
module prs_power_acc (
  input  logic         clk,
  input  logic         rst_n,

  // Window taps from pass 5
  input  logic         tap_valid,
  input  logic [7:0]   tap_index,
  input  logic [31:0]  tap_data,
  input  logic [2:0]   tap_ctx,
  input  logic         tap_first,
  input  logic         tap_discard,
  input  logic         tap_last,

  // Peak detector reads
  input  logic         scan_request,
  input  logic [7:0]   scan_address,
  output logic         scan_grant,

  // Accumulator RAM
  output logic         acc_enable,
  output logic         acc_write,
  output logic [7:0]   acc_address,
  output logic [127:0] acc_write_data,
  input  logic [127:0] acc_read_data,

  // Scheduler
  output logic         sym_done,
  output logic [2:0]   sym_done_ctx
);

  // POWER STAGE 1
  // Each part is split as 256 h + l with h signed and l unsigned, so that the
  // three small products of its square are formed in this stage.
  logic [1:0][15:0]  part;
  logic [1:0][14:0]  high_square_q;
  logic [1:0][16:0]  cross_q;
  logic [1:0][15:0]  low_square_q;

  assign part[0] = tap_data[31:16];
  assign part[1] = tap_data[15:0];

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      for (int k = 0; k < 2; k++) begin
        high_square_q[k] <= 15'($signed({{7{part[k][15]}}, part[k][15:8]}) * $signed({{7{part[k][15]}}, part[k][15:8]}));
        cross_q[k]       <= $signed({{9{part[k][15]}}, part[k][15:8]}) * $signed({9'd0, part[k][7:0]});
        low_square_q[k]  <= {8'd0, part[k][7:0]} * {8'd0, part[k][7:0]};
      end
    end
  end

  // POWER STAGE 2
  // The sum is at most 2^31, so 32-bit wrapping arithmetic is exact.
  logic [31:0] power_sum;
  logic [15:0] power;
  logic [15:0] unused_fraction;
  logic [15:0] power_q;

  assign power_sum = {1'b0, high_square_q[0], 16'd0} + {1'b0, high_square_q[1], 16'd0}
                   + {{6{cross_q[0][16]}}, cross_q[0], 9'd0} + {{6{cross_q[1][16]}}, cross_q[1], 9'd0}
                   + {16'd0, low_square_q[0]} + {16'd0, low_square_q[1]};
  assign {power, unused_fraction} = power_sum;

  logic       stage1_valid_q;
  logic [7:0] stage1_index_q;
  logic [2:0] stage1_ctx_q;
  logic       stage1_first_q;
  logic       stage1_discard_q;
  logic       stage1_last_q;
  logic       stage2_valid_q;
  logic [7:0] stage2_index_q;
  logic [2:0] stage2_ctx_q;
  logic       stage2_first_q;
  logic       stage2_discard_q;
  logic       stage2_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= tap_valid;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      stage1_index_q   <= tap_index;
      stage1_ctx_q     <= tap_ctx;
      stage1_first_q   <= tap_first;
      stage1_discard_q <= tap_discard;
      stage1_last_q    <= tap_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid_q) begin
      power_q          <= power;
      stage2_index_q   <= stage1_index_q;
      stage2_ctx_q     <= stage1_ctx_q;
      stage2_first_q   <= stage1_first_q;
      stage2_discard_q <= stage1_discard_q;
      stage2_last_q    <= stage1_last_q;
    end
  end

  // GROUP COLLECTION
  // The powers of a group wait here and are added to the old word all at
  // once with the eighth, because the old word of a group arrives one cycle
  // after the power of its first tap.
  logic [6:0][15:0] group_power_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 7; lane++) begin
      if (stage2_valid_q && !stage2_discard_q && stage2_index_q[2:0] == 3'(lane)) begin
        group_power_q[lane] <= power_q;
      end
    end
  end

  // SATURATING ADD
  logic [127:0] old_word_q;
  logic [127:0] new_word;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [15:0] old_tap;
      logic [15:0] add_tap;
      logic [16:0] total;
      old_tap = stage2_first_q ? 16'd0 : old_word_q[16*lane +: 16];
      add_tap = (lane == 7) ? power_q : group_power_q[lane % 7];
      total   = {1'b0, old_tap} + {1'b0, add_tap};
      new_word[16*lane +: 16] = total[16] ? 16'hffff : total[15:0];
    end
  end

  // RAM ARBITER
  // The group write wins, a group read waits one cycle behind it, and the
  // peak detector gets every cycle that is left.
  logic       write_now;
  logic       read_request;
  logic       read_pending_q;
  logic [7:0] read_pending_address_q;
  logic       read_wanted;
  logic       read_now;
  logic [7:0] read_address;
  logic [7:0] write_address;

  assign write_now     = stage2_valid_q & (stage2_index_q[2:0] == 3'd7) & ~stage2_discard_q;
  assign write_address = {stage2_ctx_q, stage2_index_q[7:3]};
  assign read_request  = tap_valid & (tap_index[2:0] == 3'd0) & ~tap_first & ~tap_discard;
  assign read_wanted   = read_pending_q | read_request;
  assign read_address  = read_pending_q ? read_pending_address_q : {tap_ctx, tap_index[7:3]};
  assign read_now      = read_wanted & ~write_now;
  assign scan_grant    = scan_request & ~write_now & ~read_wanted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= read_wanted & write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_pending_address_q <= {tap_ctx, tap_index[7:3]};
    end
  end

  // RAM PIN REGISTERS
  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [127:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= write_now | read_now | scan_grant;
      write_q  <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      address_q <= write_address;
    end else if (read_now) begin
      address_q <= read_address;
    end else if (scan_grant) begin
      address_q <= scan_address;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      write_data_q <= new_word;
    end
  end

  // OLD WORD CAPTURE
  // Read data is valid only in the cycle after the RAM edge.
  logic read_issued_q;
  logic read_arriving_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued_q   <= 1'b0;
      read_arriving_q <= 1'b0;
    end else begin
      read_issued_q   <= read_now;
      read_arriving_q <= read_issued_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_arriving_q) begin
      old_word_q <= acc_read_data;
    end
  end

  // SYMBOL DONE
  // The pulse rises at the edge that writes the symbol's last word.
  logic       done_pending_q;
  logic [2:0] done_pending_ctx_q;
  logic       done_q;
  logic [2:0] done_ctx_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending_q <= 1'b0;
      done_q         <= 1'b0;
    end else begin
      done_pending_q <= stage2_valid_q & stage2_last_q;
      done_q         <= done_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid_q & stage2_last_q) begin
      done_pending_ctx_q <= stage2_ctx_q;
    end
    if (done_pending_q) begin
      done_ctx_q <= done_pending_ctx_q;
    end
  end

  // OUTPUTS
  assign acc_enable     = enable_q;
  assign acc_write      = write_q;
  assign acc_address    = address_q;
  assign acc_write_data = write_data_q;
  assign sym_done       = done_q;
  assign sym_done_ctx   = done_ctx_q;

endmodule
