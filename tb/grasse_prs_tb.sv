`timescale 1ns / 1ps

module grasse_prs_tb;

  // SCRIPT OPCODES
  localparam logic [7:0] OP_HEADER      = 8'h00;
  localparam logic [7:0] OP_WRITE       = 8'h01;
  localparam logic [7:0] OP_READ        = 8'h02;
  localparam logic [7:0] OP_POLL        = 8'h03;
  localparam logic [7:0] OP_BEATS       = 8'h04;
  localparam logic [7:0] OP_IDLE        = 8'h05;
  localparam logic [7:0] OP_CORE_RESET  = 8'h06;
  localparam logic [7:0] OP_AXI_RESET   = 8'h07;
  localparam logic [7:0] OP_WAIT_RESULT = 8'h08;
  localparam logic [7:0] OP_RES_READY   = 8'h09;
  localparam logic [7:0] OP_PHASE       = 8'h0a;
  localparam logic [7:0] OP_END         = 8'h0b;
  localparam logic [7:0] OP_EXPECT_IRQ  = 8'h0c;
  localparam logic [7:0] OP_LEARN       = 8'h0d;
  localparam logic [7:0] OP_AIM_WRITE   = 8'h0e;
  localparam logic [7:0] OP_AIM_CHECK   = 8'h0f;
  localparam logic [7:0] OP_AXI_RESET_AT = 8'h10;
  localparam logic [7:0] OP_EVAL_SPAN   = 8'h11;

  // LIMITS AND FIGURES
  // Latency counts to the last accumulator write, which the ports show only
  // as res_valid a fixed scan delay later.
  localparam int RESULT_DELAY       = 74;  // doc/microarchitecture.rst, Result delay
  localparam int LATENCY_LIMIT      = 1600;
  localparam int SYMBOL_LIMIT       = 1600;
  localparam int RE_READY_LIMIT     = 8000;   // cycles a held beat may wait
  localparam int AXI_HANDSHAKE_LIMIT = 4000;  // AXI cycles for one phase
  localparam int SCRIPT_WORDS       = 1 << 16;
  localparam int BEAT_WORDS         = 1 << 17;
  localparam int RESULT_WORDS       = 1 << 12;
  localparam int MAX_FAILURES       = 100;
  localparam int AIMS               = 8;
  localparam int EDGE_WAIT_LIMIT    = 20000;  // cycles to wait for a port edge that the script expects

  // CLOCK AND CONTROL
  real         period_ns;
  logic        clk;
  logic        aclken;
  logic        rst_n;
  logic        s_axi_aresetn;
  longint      cycle;
  event        drive_ev;
  event        sample_ev;

  // DUT PORTS
  logic         re_valid;
  logic         re_ready;
  logic [127:0] re_data;
  logic [15:0]  re_tag;
  logic         pt_in_valid;
  logic [255:0] pt_in_data;
  logic         pt_out_valid;
  logic [255:0] pt_out_data;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  grasse_prs dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclken         (aclken),
    .re_valid       (re_valid),
    .re_ready       (re_ready),
    .re_data        (re_data),
    .re_tag         (re_tag),
    .pt_in_valid    (pt_in_valid),
    .pt_in_data     (pt_in_data),
    .pt_out_valid   (pt_out_valid),
    .pt_out_data    (pt_out_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CASE DATA
  string        test_name;
  logic [127:0] script [SCRIPT_WORDS];
  logic [143:0] beats [BEAT_WORDS];
  logic [63:0]  expected [RESULT_WORDS];
  bit           matched [RESULT_WORDS];
  int           expected_count;
  longint       watchdog_cycles;
  bit           strict_order;
  bit           need_both_phases;

  // RUN STATE
  int           failures;
  bit           started;           // first reset done, outputs are judged
  int           received;
  int           core_reset_age;
  int           axi_reset_age;
  bit           result_phase_seen [2];
  int           res_low_cycles;
  int           res_high_cycles;
  int           res_mode;
  int unsigned  res_lfsr;
  longint       latency_mark;
  bit           latency_armed;
  int           latency_worst;
  int           latency_samples;
  longint       symbol_time [$];
  int           symbol_group [$];
  int           symbol_steady [$];

  // PORT TIMES
  // Cycle numbers are those of the rising edge that opens the cycle, so an
  // output registered at the end of cycle N is first seen in cycle N + 1.
  longint       write_start_cycle;     // awvalid of the last write driven
  longint       write_response_cycle;  // first cycle with its bvalid high
  longint       bvalid_rise;
  longint       beats_start_cycle;     // edge that took the first beat of the last burst
  longint       res_rise [$];          // first cycles of res_valid high
  longint       ready_fall [$];        // first cycles of re_ready low
  longint       ready_rise [$];        // first cycles of re_ready high
  int           aim_offset [AIMS];
  bit           aim_learned [AIMS];
  longint       aim_reference;
  longint       aim_clear;
  longint       aim_event;

  // REPORTING
  // The calling process parks after $finish, so nothing runs or prints
  // after the verdict in the same time step.
  task automatic stop();
    $finish;
    forever @(drive_ev);
  endtask

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL too many failures, stopping");
      stop();
    end
  endtask

  // CLOCK, ACLKEN AND SAMPLE POINTS
  // Inputs change a quarter period after the rising edge and outputs are
  // read a quarter period before the next one, so no bench signal moves at
  // an edge, including the aclken input of the clock gate.
  // The last quarter takes the rounding so the period is exact to 1 ps.
  initial begin
    int  period_ps;
    real quarter_ns;
    real last_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    period_ps  = int'(period_ns * 1000.0);
    quarter_ns = (period_ps / 4) / 1000.0;
    last_ns    = (period_ps - 3 * (period_ps / 4)) / 1000.0;
    clk    = 1'b0;
    aclken = 1'b0;
    cycle  = 0;
    forever begin
      #(quarter_ns);
      clk = 1'b1;
      cycle++;
      #(quarter_ns);
      aclken = cycle[0];
      ->drive_ev;
      #(quarter_ns);
      clk = 1'b0;
      #(last_ns);
      ->sample_ev;
    end
  end

  task automatic at_drive();
    @(drive_ev);
  endtask

  task automatic at_sample();
    @(sample_ev);
  endtask

  task automatic axi_drive();
    do @(drive_ev); while (!aclken);
  endtask

  // PASS-THROUGH STIMULUS AND CHECK
  logic         pt_valid_hist [3];
  logic [255:0] pt_data_hist  [3];
  int           pt_checked;

  initial begin
    pt_in_valid = 1'b0;
    pt_in_data  = '0;
    pt_checked  = 0;
    forever begin
      at_drive();
      pt_in_valid = cycle[1] ^ cycle[4];
      pt_in_data  = {cycle[31:0], ~cycle[31:0], cycle[31:0] * 32'h9e37_79b9, 32'h5a5a_0000 ^ cycle[31:0],
                     cycle[31:0] + 32'd7, ~cycle[31:0] * 32'd3, cycle[31:0] << 3, cycle[63:32]};
      at_sample();
      pt_valid_hist[2] = pt_valid_hist[1];
      pt_data_hist[2]  = pt_data_hist[1];
      pt_valid_hist[1] = pt_valid_hist[0];
      pt_data_hist[1]  = pt_data_hist[0];
      pt_valid_hist[0] = pt_in_valid;
      pt_data_hist[0]  = pt_in_data;
      if (cycle >= 4) begin
        if (pt_out_valid !== pt_valid_hist[2] || pt_out_data !== pt_data_hist[2])
          fail($sformatf("pass-through: pt_out %0b/%h, expected %0b/%h", pt_out_valid, pt_out_data[31:0],
                         pt_valid_hist[2], pt_data_hist[2][31:0]));
        pt_checked++;
      end
    end
  end

  // OUTPUT SANITY
  logic [63:0] res_data_prev;
  bit   res_pending;

  initial begin
    res_pending    = 1'b0;
    forever begin
      at_sample();
      if (started) begin
        assert (!$isunknown({re_ready, res_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                             s_axi_arready, s_axi_rvalid, irq, pt_out_valid}))
          else fail("control output is X");
        if (res_valid)
          assert (!$isunknown(res_data)) else fail("res_data is X while res_valid");
        if (core_reset_age >= 2 && (re_ready || res_valid))
          fail("re_ready or res_valid high during core reset");
        if (axi_reset_age >= 2 && aclken &&
            (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid || irq))
          fail("AXI ready, valid or irq high during AXI reset");
        if (aclken && s_axi_awready !== s_axi_wready)
          fail("awready and wready differ");
        if (res_pending && core_reset_age == 0 && !res_valid)
          fail("res_valid fell without a transfer");
        if (res_pending && core_reset_age == 0 && res_valid && res_data !== res_data_prev)
          fail("res_data changed while held");
      end
      res_pending    = res_valid && !res_ready && core_reset_age == 0;
      res_data_prev  = res_data;
    end
  end

  // PORT EDGES
  initial begin
    bit res_valid_seen;
    bit ready_seen;
    bit bvalid_seen;
    res_valid_seen = 1'b0;
    ready_seen     = 1'b0;
    bvalid_seen    = 1'b0;
    forever begin
      at_sample();
      if (started) begin
        if (res_valid === 1'b1 && !res_valid_seen) res_rise.push_back(cycle);
        if (re_ready === 1'b1 && !ready_seen) ready_rise.push_back(cycle);
        if (re_ready !== 1'b1 && ready_seen) ready_fall.push_back(cycle);
        if (s_axi_bvalid === 1'b1 && !bvalid_seen) bvalid_rise = cycle;
      end
      bvalid_seen    = s_axi_bvalid === 1'b1;
      res_valid_seen = res_valid === 1'b1;
      ready_seen     = re_ready === 1'b1;
    end
  end

  // Earliest recorded edge after a cycle, or -1
  function automatic longint find_edge(input int kind, input longint after);
    longint found;
    found = -1;
    case (kind)
      0: for (int i = res_rise.size() - 1; i >= 0 && res_rise[i] > after; i--) found = res_rise[i];
      1: for (int i = ready_fall.size() - 1; i >= 0 && ready_fall[i] > after; i--) found = ready_fall[i];
      default: for (int i = ready_rise.size() - 1; i >= 0 && ready_rise[i] > after; i--) found = ready_rise[i];
    endcase
    return found;
  endfunction

  task automatic wait_edge(input int kind, input longint after, input string name, output longint found);
    longint limit;
    limit = cycle + EDGE_WAIT_LIMIT;
    found = find_edge(kind, after);
    while (found < 0 && cycle < limit) begin
      at_drive();
      found = find_edge(kind, after);
    end
    if (found < 0) fail($sformatf("no %s edge after cycle %0d", name, after));
  endtask

  // RESET AGES
  initial begin
    core_reset_age = 0;
    axi_reset_age  = 0;
    forever begin
      @(posedge clk);
      core_reset_age = rst_n ? 0 : core_reset_age + 1;
      if (aclken) axi_reset_age = s_axi_aresetn ? 0 : axi_reset_age + 1;
    end
  end

  // RESULT PORT
  function automatic string result_text(input logic [63:0] word);
    return $sformatf("%h (slot %0d entry %0d ctx %0d partial %0b missed %0b peak %0d at %0d first %0d)",
                     word, word[63:47], word[36:32], word[39:37], word[40], word[41], word[15:0],
                     word[23:16], word[31:24]);
  endfunction

  task automatic take_result(input logic [63:0] word);
    int found;
    found = -1;
    for (int i = 0; i < expected_count; i++) begin
      if (!matched[i] && expected[i][63:47] == word[63:47] && expected[i][36:32] == word[36:32]) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected result %s", result_text(word)));
    end else begin
      if (strict_order)
        for (int i = 0; i < found; i++)
          if (!matched[i]) begin
            fail($sformatf("result out of order: %s came before %s", result_text(word),
                           result_text(expected[i])));
            break;
          end
      matched[found] = 1'b1;
      if (expected[found] !== word)
        fail($sformatf("result %0d: got %s, expected %s", found, result_text(word),
                       result_text(expected[found])));
    end
    received++;
  endtask

  initial begin
    logic valid_seen;
    res_ready  = 1'b0;
    res_mode   = 0;
    res_lfsr   = 32'h1234_5678;
    valid_seen = 1'b0;
    forever begin
      int phase_count;
      at_drive();
      case (res_mode)
        0: res_ready = 1'b1;
        1: begin
          res_lfsr  = {res_lfsr[30:0], res_lfsr[31] ^ res_lfsr[21] ^ res_lfsr[1] ^ res_lfsr[0]};
          res_ready = res_lfsr[3:0] > 4'd9;
        end
        default: begin
          phase_count = int'(cycle % longint'(res_low_cycles + res_high_cycles));
          res_ready   = phase_count >= res_low_cycles;
        end
      endcase
      at_sample();
      if (started && core_reset_age < 2) begin
        if (res_valid && !valid_seen && latency_armed) begin
          int latency;
          latency = int'(cycle - latency_mark) - RESULT_DELAY;
          $display("latency: first beat at %0d, res_valid at %0d, %0d cycles less RESULT_DELAY",
                   latency_mark, cycle, latency);
          if (latency > latency_worst) latency_worst = latency;
          latency_samples++;
          latency_armed = 1'b0;
          if (latency > LATENCY_LIMIT) fail($sformatf("latency %0d over %0d", latency, LATENCY_LIMIT));
        end
        valid_seen = res_valid && !res_ready;
        if (res_valid && res_ready) begin
          result_phase_seen[aclken] = 1'b1;
          take_result(res_data);
        end
      end else begin
        valid_seen = 1'b0;
      end
    end
  end

  // RE STREAM
  int unsigned gap_lfsr;

  task automatic send_beats(input int first, input int count, input int flags, input int gap_max,
                            input int burst, input int seed);
    int  waited;
    int  in_burst;
    bit  first_of_command;
    first_of_command = 1'b1;
    gap_lfsr = seed == 0 ? 32'hace1_2345 : seed;
    in_burst = 0;
    for (int index = first; index < first + count; index++) begin
      re_valid = 1'b1;
      re_tag   = beats[index][143:128];
      re_data  = beats[index][127:0];
      waited   = 0;
      forever begin
        at_sample();
        if (re_ready) break;
        waited++;
        if (waited > RE_READY_LIMIT && core_reset_age == 0) begin
          $display("BENCH FAIL re_ready watchdog: beat %0d held %0d cycles", index, waited);
          stop();
        end
        at_drive();
      end

      // beat is taken at the coming edge
      if (re_tag[15]) begin
        if (flags[0]) begin
          symbol_time.push_back(cycle + 1);
          symbol_group.push_back(flags[15:8]);
          symbol_steady.push_back(flags[1]);
        end
        if (flags[2] && first_of_command) begin
          latency_mark  = cycle + 1;
          latency_armed = 1'b1;
        end
        first_of_command = 1'b0;
      end
      if (index == first) beats_start_cycle = cycle + 1;
      at_drive();
      re_valid = 1'b0;
      in_burst++;
      if (gap_max > 0 && in_burst >= burst) begin
        int gap;
        in_burst = 0;
        gap_lfsr = {gap_lfsr[30:0], gap_lfsr[31] ^ gap_lfsr[21] ^ gap_lfsr[1] ^ gap_lfsr[0]};
        gap      = int'(gap_lfsr % (gap_max + 1));
        repeat (gap) at_drive();
      end
    end
  endtask

  // AXI MASTER
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [1:0] response, input int bready_delay, input int skew,
                           input bit check);
    bit address_done;
    bit data_done;
    bit valid_seen;
    int waited;
    axi_drive();
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_awvalid = skew != 2;
    s_axi_wvalid  = skew != 1;
    write_start_cycle = cycle;
    address_done  = 1'b0;
    data_done     = 1'b0;
    waited        = 0;
    while (!(address_done && data_done)) begin
      at_sample();
      if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1'b1;
      axi_drive();
      if (address_done) s_axi_awvalid = 1'b0;
      else              s_axi_awvalid = 1'b1;
      if (data_done)    s_axi_wvalid  = 1'b0;
      else              s_axi_wvalid  = 1'b1;
      waited++;
      if (waited > AXI_HANDSHAKE_LIMIT) begin
        $display("BENCH FAIL AXI write to %h: no awready/wready", address);
        stop();
      end
    end

    valid_seen   = 1'b0;
    waited       = 0;
    s_axi_bready = bready_delay == 0;
    forever begin
      at_sample();
      if (valid_seen && !s_axi_bvalid) fail($sformatf("bvalid fell before bready, write %h", address));
      if (s_axi_bvalid) valid_seen = 1'b1;
      if (s_axi_bvalid && s_axi_bready) break;
      axi_drive();
      waited++;
      if (waited >= bready_delay) s_axi_bready = 1'b1;
      if (waited > AXI_HANDSHAKE_LIMIT) begin
        $display("BENCH FAIL AXI write to %h: no bvalid", address);
        stop();
      end
    end
    write_response_cycle = bvalid_rise;
    if (check && s_axi_bresp !== response)
      fail($sformatf("write %h = %h: bresp %0d, expected %0d", address, data, s_axi_bresp, response));
    axi_drive();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, input int rready_delay, output logic [31:0] data,
                          output logic [1:0] response);
    bit valid_seen;
    int waited;
    logic [31:0] held;
    axi_drive();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    waited        = 0;
    forever begin
      at_sample();
      if (s_axi_arready) break;
      axi_drive();
      waited++;
      if (waited > AXI_HANDSHAKE_LIMIT) begin
        $display("BENCH FAIL AXI read of %h: no arready", address);
        stop();
      end
    end
    axi_drive();
    s_axi_arvalid = 1'b0;
    s_axi_rready  = rready_delay == 0;
    valid_seen    = 1'b0;
    waited        = 0;
    forever begin
      at_sample();
      if (valid_seen && !s_axi_rvalid) fail($sformatf("rvalid fell before rready, read %h", address));
      if (valid_seen && s_axi_rvalid && s_axi_rdata !== held)
        fail($sformatf("rdata changed while held, read %h", address));
      if (s_axi_rvalid) begin
        valid_seen = 1'b1;
        held       = s_axi_rdata;
      end
      if (s_axi_rvalid && s_axi_rready) break;
      axi_drive();
      waited++;
      if (waited >= rready_delay) s_axi_rready = 1'b1;
      if (waited > AXI_HANDSHAKE_LIMIT) begin
        $display("BENCH FAIL AXI read of %h: no rvalid", address);
        stop();
      end
    end
    data     = s_axi_rdata;
    response = s_axi_rresp;
    axi_drive();
    s_axi_rready = 1'b0;
  endtask

  // RESETS
  // A pulse when neither hold nor release is given, else one edge of it
  task automatic core_reset(input int low_cycles, input int after_cycles, input bit hold, input bit release_only);
    if (!release_only) begin
      rst_n = 1'b0;
      repeat (low_cycles) at_drive();
    end
    if (!hold) begin
      rst_n = 1'b1;
      repeat (after_cycles) at_drive();
    end
  endtask

  task automatic axi_reset(input int low_cycles, input int after_cycles);
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    repeat (low_cycles) axi_drive();
    s_axi_aresetn = 1'b1;
    repeat (after_cycles) axi_drive();
  endtask

  // AIMED REQUESTS
  // The core takes an AXI request only in the cycle after an AXI edge, which
  // is an even cycle here (aclken_q high). A write's request reaches the core
  // at the edge that raises bvalid, so the cycle of a clear is the first one
  // with bvalid high. A rehearsal gives the cycle of the event from the
  // result port, as an offset from a reference that the repeat shares.
  function automatic string meeting(input longint event_cycle, input longint clear_cycle);
    case (event_cycle - clear_cycle)
      0:       return "same cycle";
      1:       return "event one cycle after the clear, same AXI cycle";
      -1:      return "event one cycle before the clear";
      -2:      return "event two cycles before the clear";
      default: return $sformatf("event %0d cycles from the clear", event_cycle - clear_cycle);
    endcase
  endfunction

  task automatic learn_event(input int aim, input bit from_beats, input int delay);
    longint reference;
    longint rise;
    reference = from_beats ? beats_start_cycle : write_start_cycle;
    wait_edge(0, reference, "res_valid", rise);
    if (rise >= 0) begin
      aim_offset[aim]  = int'(rise - delay - reference);
      aim_learned[aim] = 1'b1;
      $display("aim %0d rehearsal: reference cycle %0d, res_valid from cycle %0d, event in cycle %0d, offset %0d",
               aim, reference, rise, rise - delay, aim_offset[aim]);
    end
  endtask

  task automatic aimed_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] response, input int aim, input bit from_beats, input bit phase,
                             input bit control);
    longint start;
    int     latency;
    aim_reference = from_beats ? beats_start_cycle : write_start_cycle;
    latency       = int'(write_response_cycle - write_start_cycle);
    aim_event     = aim_reference + aim_offset[aim];
    if (!aim_learned[aim]) fail($sformatf("aim %0d used before its rehearsal", aim));
    if ((aim_event[0] == 1'b0) != phase)
      fail($sformatf("aim %0d: event in cycle %0d, not in the aclken_q %0b phase", aim, aim_event, phase));
    if (phase) aim_clear = aim_event + (control ? 2 : 0);
    else       aim_clear = aim_event + (control ? 1 : -1);
    start = aim_clear - latency;
    if (start <= cycle) begin
      fail($sformatf("aim %0d: write would start in cycle %0d, now %0d", aim, start, cycle));
    end else begin
      while (cycle < start - 1) at_drive();
      axi_write(address, data, strobe, response, 0, 0, 1'b1);
      if (write_response_cycle != aim_clear)
        fail($sformatf("aim %0d: clear taken in cycle %0d, aimed at %0d", aim, write_response_cycle, aim_clear));
    end
    $display("aim %0d: write %h = %h from cycle %0d, clear in cycle %0d, event expected in cycle %0d (%s)", aim,
             address, data, start, write_response_cycle, aim_event, meeting(aim_event, aim_clear));
  endtask

  task automatic check_aim(input int delay);
    longint rise;
    longint seen;
    wait_edge(0, aim_reference, "res_valid", rise);
    seen = rise - delay;
    $display("aim check: clear in cycle %0d (aclken_q %0b), event in cycle %0d (aclken_q %0b, res_valid from %0d): %s",
             aim_clear, !aim_clear[0], seen, !seen[0], rise, meeting(seen, aim_clear));
    if (seen != aim_event) fail($sformatf("aimed event moved from cycle %0d to %0d", aim_event, seen));
  endtask

  // Evaluation stopped by an AXI reset: the reset is driven at a cycle
  // counted from the one in which the core took the doorbell
  longint interrupted_doorbell;

  task automatic axi_reset_at(input int low_cycles, input int eval_cycle, input int taken, input int candidates);
    longint target;
    string  note;
    note = taken == 0 ? " (step 1 complete)" : "";
    interrupted_doorbell = write_response_cycle;
    target = write_response_cycle + eval_cycle;
    // Commands return at a drive point, so the current cycle can still be driven
    if (target < cycle) begin
      fail($sformatf("AXI reset aimed at cycle %0d, now %0d", target, cycle));
    end else if (target > cycle) begin
      while (cycle < target - 1) at_drive();
      axi_drive();
    end
    if (cycle != target || !aclken) fail($sformatf("AXI reset in cycle %0d, aimed at %0d", cycle, target));
    $display("axi reset: doorbell taken in cycle %0d, s_axi_aresetn low from cycle %0d (evaluation cycle %0d) for %0d AXI cycles; model stops after %0d of %0d candidates%s",
             interrupted_doorbell, cycle, cycle - interrupted_doorbell, low_cycles, taken, candidates, note);
    axi_reset(low_cycles, 0);
  endtask

  task automatic eval_span(input bit interrupted);
    longint taken;
    longint fall;
    longint rise;
    taken = interrupted ? interrupted_doorbell : write_response_cycle;
    wait_edge(1, taken, "re_ready fall", fall);
    wait_edge(2, fall, "re_ready rise", rise);
    $display("evaluation from cycle %0d: re_ready low from cycle %0d, high again in cycle %0d (evaluation cycle %0d), %0d cycles low",
             taken, fall, rise, rise - taken, rise - fall);
  endtask

  // GLOBAL WATCHDOG
  initial begin
    wait (watchdog_cycles > 0);
    wait (cycle > watchdog_cycles);
    $display("BENCH FAIL watchdog: %0d cycles, %0d of %0d results", cycle, received, expected_count);
    stop();
  end

  // SCRIPT
  function automatic int symbol_interval();
    longint total;
    int     pairs;
    total = 0;
    pairs = 0;
    for (int i = 1; i < symbol_time.size(); i++)
      if (symbol_group[i] == symbol_group[i - 1] && symbol_steady[i]) begin
        total += symbol_time[i] - symbol_time[i - 1];
        pairs++;
      end
    return pairs == 0 ? -1 : int'((total + pairs / 2) / pairs);
  endfunction

  task automatic finish_run(input int idle_cycles);
    int interval;
    repeat (idle_cycles) at_drive();
    if (received != expected_count)
      fail($sformatf("%0d results received, %0d expected", received, expected_count));
    for (int i = 0; i < expected_count; i++)
      if (!matched[i]) fail($sformatf("missing result %0d: %s", i, result_text(expected[i])));
    if (need_both_phases && !(result_phase_seen[0] && result_phase_seen[1]))
      fail("results did not complete in both aclken phases");
    if (pt_checked == 0) fail("pass-through never checked");
    if (latency_armed) fail("latency mark without a result");
    if (latency_samples > 0) $display("FIGURE latency_cycles %0d", latency_worst);
    interval = symbol_interval();
    if (interval >= 0) begin
      $display("FIGURE symbol_cycles %0d", interval);
      if (interval > SYMBOL_LIMIT) fail($sformatf("symbol interval %0d over %0d", interval, SYMBOL_LIMIT));
    end
    $display("run %s: %0d cycles, %0d results, %0d failures", test_name, cycle, received, failures);
    if (failures == 0) $display("BENCH PASS");
    else               $display("BENCH FAIL %0d failures", failures);
    stop();
  endtask

  initial begin
    logic [127:0] command;
    logic [7:0]   opcode;
    logic [23:0]  arg0;
    logic [31:0]  arg1;
    logic [31:0]  arg2;
    logic [31:0]  arg3;
    logic [31:0]  data;
    logic [1:0]   response;
    int           pc;

    // quiet inputs
    rst_n          = 1'b0;
    s_axi_aresetn  = 1'b0;
    re_valid       = 1'b0;
    re_tag         = '0;
    re_data        = '0;
    s_axi_awvalid  = 1'b0;
    s_axi_awaddr   = '0;
    s_axi_wvalid   = 1'b0;
    s_axi_wdata    = '0;
    s_axi_wstrb    = '0;
    s_axi_bready   = 1'b0;
    s_axi_arvalid  = 1'b0;
    s_axi_araddr   = '0;
    s_axi_rready   = 1'b0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    failures       = 0;
    started        = 1'b0;
    received       = 0;
    latency_armed  = 1'b0;
    latency_mark   = 0;
    latency_worst  = 0;
    latency_samples = 0;
    watchdog_cycles = 0;
    expected_count = 0;
    strict_order   = 1'b0;
    need_both_phases = 1'b0;
    result_phase_seen[0] = 1'b0;
    result_phase_seen[1] = 1'b0;
    for (int i = 0; i < RESULT_WORDS; i++) matched[i] = 1'b0;
    for (int i = 0; i < AIMS; i++) aim_learned[i] = 1'b0;
    write_start_cycle    = 0;
    write_response_cycle = 0;
    bvalid_rise          = 0;
    beats_start_cycle    = 0;
    interrupted_doorbell = 0;
    for (int i = 0; i < SCRIPT_WORDS; i++) script[i] = {OP_END, 120'd0};

    // case files
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      stop();
    end
    $readmemh({"tests/cases/", test_name, ".cmd"}, script);
    $readmemh({"tests/cases/", test_name, ".beats"}, beats);
    $readmemh({"tests/cases/", test_name, ".results"}, expected);
    if (script[0][127:120] != OP_HEADER || script[0][119:96] != 24'h505253) begin
      $display("BENCH FAIL case %s has no header", test_name);
      stop();
    end
    expected_count   = script[0][95:64];
    watchdog_cycles  = script[0][63:32];
    strict_order     = script[0][0];
    need_both_phases = script[0][1];
    $display("run %s: %0d expected results, watchdog %0d cycles, period %0.3f ns", test_name,
             expected_count, watchdog_cycles, period_ns);

    // power-up reset of both domains
    repeat (8) at_drive();
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (4) at_drive();
    started = 1'b1;

    pc = 1;
    forever begin
      command = script[pc];
      opcode  = command[127:120];
      arg0    = command[119:96];
      arg1    = command[95:64];
      arg2    = command[63:32];
      arg3    = command[31:0];
      case (opcode)
        OP_WRITE: axi_write(arg0[11:0], arg1, arg0[15:12], arg0[17:16], arg2, arg3, 1'b1);
        OP_READ: begin
          axi_read(arg0[11:0], arg3, data, response);
          if (response !== arg0[17:16] || (data & arg2) !== (arg1 & arg2))
            fail($sformatf("read %h: %h resp %0d, expected %h resp %0d (mask %h)", arg0[11:0], data,
                           response, arg1, arg0[17:16], arg2));
        end
        OP_POLL: begin
          int tries;
          tries = 0;
          forever begin
            axi_read(arg0[11:0], 0, data, response);
            if (response === arg0[17:16] && (data & arg2) === (arg1 & arg2)) break;
            tries++;
            if (tries > arg3) begin
              fail($sformatf("poll %h: %h resp %0d after %0d reads, waiting for %h (mask %h)", arg0[11:0],
                             data, response, tries, arg1, arg2));
              break;
            end
          end
        end
        OP_BEATS: send_beats(arg1, arg2, arg0, arg3[7:0], arg3[15:8], arg3[31:16]);
        OP_IDLE: repeat (arg1) at_drive();
        OP_CORE_RESET: core_reset(arg1, arg2, arg3[0], arg3[1]);
        OP_AXI_RESET: axi_reset(arg1, arg2);
        OP_WAIT_RESULT: begin
          longint limit;
          limit = cycle + arg2;
          while (received < arg1 && cycle < limit) at_drive();
          if (received < arg1) fail($sformatf("waited for %0d results, have %0d", arg1, received));
        end
        OP_RES_READY: begin
          res_mode        = arg1;
          res_low_cycles  = arg2;
          res_high_cycles = arg3;
        end
        OP_PHASE: do at_drive(); while (aclken != arg1[0]);
        OP_EXPECT_IRQ: begin
          at_sample();
          if (irq !== arg1[0]) fail($sformatf("irq %0b, expected %0b", irq, arg1[0]));
          at_drive();
        end
        OP_LEARN: learn_event(arg0[2:0], arg0[8], arg1);
        OP_AIM_WRITE: aimed_write(arg0[11:0], arg1, arg0[15:12], arg0[17:16], arg2[2:0], arg2[8], arg2[9], arg2[10]);
        OP_AIM_CHECK: check_aim(arg1);
        OP_AXI_RESET_AT: axi_reset_at(arg1, arg2, arg3[15:0], arg3[31:16]);
        OP_EVAL_SPAN: eval_span(arg0[0]);
        OP_END: finish_run(arg1);
        default: begin
          $display("BENCH FAIL unknown opcode %h at %0d", opcode, pc);
          stop();
        end
      endcase
      pc++;
    end
  end

endmodule
