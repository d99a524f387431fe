// Quiet stretches of a bench run, from the ports and the busy flags of the core.
module idle_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       s_axi_aresetn,
  input logic       axi_valid,   // any AXI valid
  input logic       re_valid,
  input logic       pt_in_valid,
  input logic       res_valid,
  input logic       core_busy,   // scheduler, contexts, IFFT, taps, result push
  input logic       sram_enable
);

  longint cycle = 0;
  longint min_cycles;
  longint first_quiet;
  longint valid_cycles;
  longint longest_first;
  longint longest_last;
  longint longest_valid;
  longint stretches;
  bit     in_stretch;

  initial begin
    if (!$value$plusargs("idle_min=%d", min_cycles)) min_cycles = 1000;
    in_stretch    = 1'b0;
    longest_first = -1;
    longest_last  = -1;
    longest_valid = 0;
    stretches     = 0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // CLOSING A STRETCH
  // A stretch counts every cycle in which only the pass-through may move.
  task automatic close_stretch(input longint last);
    longint length;
    length = last - first_quiet + 1;
    if (length >= min_cycles) begin
      stretches++;
      $display("IDLE STRETCH %0d %0d cycles %0d pt_in_valid %0d", first_quiet, last, length, valid_cycles);
    end
    if (longest_first < 0 || length > longest_last - longest_first + 1) begin
      longest_first = first_quiet;
      longest_last  = last;
      longest_valid = valid_cycles;
    end
  endtask

  // SAMPLING
  // The bench drives its inputs a quarter period after the rising edge, so
  // the falling edge sees this cycle's inputs and the registers it opened with.
  always @(negedge clk) begin
    automatic bit quiet = rst_n && s_axi_aresetn && !axi_valid && !re_valid && !res_valid && !core_busy
                          && !sram_enable;
    if (quiet && !in_stretch) begin
      in_stretch   = 1'b1;
      first_quiet  = cycle;
      valid_cycles = 0;
    end else if (!quiet && in_stretch) begin
      in_stretch = 1'b0;
      close_stretch(cycle - 1);
    end
    if (quiet && pt_in_valid) valid_cycles++;
  end

  // WINDOW
  // The longest stretch, less its first GUARD cycles, in whole periods of
  // the pass-through pattern (32 cycles), which also holds whole AXI cycles.
  localparam int GUARD   = 32;
  localparam int PATTERN = 32;

  final begin
    longint first;
    longint length;
    if (in_stretch) close_stretch(cycle);
    $display("IDLE LONGEST %0d %0d cycles %0d pt_in_valid %0d", longest_first, longest_last,
             longest_last - longest_first + 1, longest_valid);
    $display("IDLE STRETCHES %0d of at least %0d cycles, run ends at cycle %0d", stretches, min_cycles, cycle);
    first  = longest_first + GUARD;
    length = (longest_last - first) / PATTERN * PATTERN;
    if (longest_first < 0 || length < min_cycles)
      $display("IDLE WINDOW NONE");
    else
      $display("IDLE WINDOW %0d %0d cycles %0d", first, first + length - 1, length);
  end

endmodule

bind grasse_prs idle_monitor u_idle_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .s_axi_aresetn (s_axi_aresetn),
  .axi_valid     (s_axi_awvalid | s_axi_wvalid | s_axi_arvalid | s_axi_bvalid | s_axi_rvalid),
  .re_valid      (re_valid),
  .pt_in_valid   (pt_in_valid),
  .res_valid     (res_valid),
  .core_busy     (eval_busy | ifft_busy | (|context_busy) | tap_valid | result_push | scan_request),
  .sram_enable   ((|bank_a_enable) | (|bank_b_enable) | twiddle_enable | acc_enable)
);
