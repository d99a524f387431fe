// Peak and first-path scan of one accumulator slot.
module prs_peak_detect (
  input  logic         clk,
  input  logic         rst_n,

  // Scheduler
  input  logic         scan_start,
  input  logic [2:0]   scan_ctx,
  input  logic [3:0]   scan_shift,
  output logic         scan_done,
  output logic [15:0]  scan_peak_power,
  output logic [7:0]   scan_peak_tap,
  output logic [7:0]   scan_first_tap,

  // Accumulator RAM, through the arbiter of the power accumulator
  output logic         scan_request,
  output logic [7:0]   scan_address,
  input  logic         scan_grant,
  input  logic [127:0] acc_read_data
);

  // READ SEQUENCER
  // Pass 0 finds the peak and pass 1 the first path. Two idle cycles between
  // them let the last peak word settle before pass 1 data is compared.
  logic       busy_q;
  logic       issuing_q;
  logic [1:0] gap_q;
  logic       pass_q;
  logic [4:0] word_q;
  logic [2:0] ctx_q;
  logic [3:0] shift_q;
  logic       last_compare;
  logic       finish_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q    <= 1'b0;
      issuing_q <= 1'b0;
      gap_q     <= 2'd0;
      pass_q    <= 1'b0;
      word_q    <= 5'd0;
    end else if (scan_start & ~busy_q) begin
      busy_q    <= 1'b1;
      issuing_q <= 1'b1;
      pass_q    <= 1'b0;
      word_q    <= 5'd0;
    end else if (gap_q != 2'd0) begin
      gap_q <= gap_q - 2'd1;
      if (gap_q == 2'd1) begin
        issuing_q <= 1'b1;
        pass_q    <= 1'b1;
      end
    end else if (scan_grant) begin
      word_q <= word_q + 5'd1;
      if (word_q == 5'd31) begin
        issuing_q <= 1'b0;
        gap_q     <= pass_q ? 2'd0 : 2'd2;
      end
    end else if (last_compare) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_start & ~busy_q) begin
      ctx_q   <= scan_ctx;
      shift_q <= scan_shift;
    end
  end

  assign scan_request = issuing_q;
  assign scan_address = {ctx_q, word_q};

  // READ DATA CAPTURE
  logic         issued_q;
  logic         issued_pass_q;
  logic [4:0]   issued_word_q;
  logic         arriving_q;
  logic         arriving_pass_q;
  logic [4:0]   arriving_word_q;
  logic         data_valid_q;
  logic         data_pass_q;
  logic [4:0]   data_word_q;
  logic [127:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_q     <= 1'b0;
      arriving_q   <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      issued_q     <= scan_grant;
      arriving_q   <= issued_q;
      data_valid_q <= arriving_q;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_grant) begin
      issued_pass_q <= pass_q;
      issued_word_q <= word_q;
    end
    if (issued_q) begin
      arriving_pass_q <= issued_pass_q;
      arriving_word_q <= issued_word_q;
    end
    if (arriving_q) begin
      data_q      <= acc_read_data;
      data_pass_q <= arriving_pass_q;
      data_word_q <= arriving_word_q;
    end
  end

  // PEAK STAGE A: EIGHT TAPS TO FOUR
  // Ties keep the lower tap, so the lowest index of the peak survives.
  logic             peak_a_valid_q;
  logic [4:0]       peak_a_word_q;
  logic [3:0][15:0] peak_a_power_q;
  logic [3:0]       peak_a_lane_q;      // lane within the pair

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_a_valid_q <= 1'b0;
    end else begin
      peak_a_valid_q <= data_valid_q & ~data_pass_q;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid_q & ~data_pass_q) begin
      peak_a_word_q <= data_word_q;
      for (int k = 0; k < 4; k++) begin
        if (data_q[32*k +: 16] >= data_q[32*k+16 +: 16]) begin
          peak_a_power_q[k] <= data_q[32*k +: 16];
          peak_a_lane_q[k]  <= 1'b0;
        end else begin
          peak_a_power_q[k] <= data_q[32*k+16 +: 16];
          peak_a_lane_q[k]  <= 1'b1;
        end
      end
    end
  end

  // PEAK STAGE B: FOUR TO TWO
  logic             peak_b_valid_q;
  logic [4:0]       peak_b_word_q;
  logic [1:0][15:0] peak_b_power_q;
  logic [1:0][1:0]  peak_b_lane_q;      // lane within the half

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_b_valid_q <= 1'b0;
    end else begin
      peak_b_valid_q <= peak_a_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (peak_a_valid_q) begin
      peak_b_word_q <= peak_a_word_q;
      for (int k = 0; k < 2; k++) begin
        if (peak_a_power_q[2*k] >= peak_a_power_q[2*k+1]) begin
          peak_b_power_q[k] <= peak_a_power_q[2*k];
          peak_b_lane_q[k]  <= {1'b0, peak_a_lane_q[2*k]};
        end else begin
          peak_b_power_q[k] <= peak_a_power_q[2*k+1];
          peak_b_lane_q[k]  <= {1'b1, peak_a_lane_q[2*k+1]};
        end
      end
    end
  end

  // PEAK STAGE C: RUNNING PEAK
  // The three compares run side by side to keep this stage one level deep.
  logic        low_wins;
  logic        low_beats_peak;
  logic        high_beats_peak;
  logic [15:0] peak_power_q;
  logic [7:0]  peak_tap_q;

  assign low_wins        = (peak_b_power_q[0] >= peak_b_power_q[1]);
  assign low_beats_peak  = (peak_b_power_q[0] > peak_power_q);
  assign high_beats_peak = (peak_b_power_q[1] > peak_power_q);

  always_ff @(posedge clk) begin
    if (scan_start & ~busy_q) begin
      peak_power_q <= 16'd0;
      peak_tap_q   <= 8'd0;
    end else if (peak_b_valid_q) begin
      if (low_wins & low_beats_peak) begin
        peak_power_q <= peak_b_power_q[0];
        peak_tap_q   <= {peak_b_word_q, 1'b0, peak_b_lane_q[0]};
      end else if (~low_wins & high_beats_peak) begin
        peak_power_q <= peak_b_power_q[1];
        peak_tap_q   <= {peak_b_word_q, 1'b1, peak_b_lane_q[1]};
      end
    end
  end

  // FIRST-PATH STAGE A: THRESHOLD COMPARES
  logic [15:0] threshold;
  logic [7:0]  above;
  logic        first_a_valid_q;
  logic [4:0]  first_a_word_q;
  logic [7:0]  first_a_above_q;

  assign threshold    = peak_power_q >> shift_q;
  assign last_compare = first_a_valid_q & (first_a_word_q == 5'd31);

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      above[lane] = (data_q[16*lane +: 16] >= threshold);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_a_valid_q <= 1'b0;
    end else begin
      first_a_valid_q <= data_valid_q & data_pass_q;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid_q & data_pass_q) begin
      first_a_word_q  <= data_word_q;
      first_a_above_q <= above;
    end
  end

  // FIRST-PATH STAGE B: LOWEST LANE OF THE FIRST WORD THAT HAS ONE
  logic [2:0] lowest_lane;
  logic       found_q;
  logic [7:0] first_tap_q;

  always_comb begin
    lowest_lane = 3'd0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (first_a_above_q[lane]) begin
        lowest_lane = 3'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_start & ~busy_q) begin
      found_q     <= 1'b0;
      first_tap_q <= 8'd0;
    end else if (first_a_valid_q && !found_q && first_a_above_q != 8'd0) begin
      found_q     <= 1'b1;
      first_tap_q <= {first_a_word_q, lowest_lane};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_q <= 1'b0;
    end else begin
      finish_q <= last_compare;
    end
  end

  // OUTPUTS
  assign scan_done       = finish_q;
  assign scan_peak_power = peak_power_q;
  assign scan_peak_tap   = peak_tap_q;
  assign scan_first_tap  = first_tap_q;

endmodule
