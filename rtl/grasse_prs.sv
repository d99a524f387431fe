// PRS measurement scheduler and delay-profile engine, one flat macro.
module grasse_prs #(
  parameter int NUM_ENTRIES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclken,

  input  logic         re_valid,
  output logic         re_ready,
  input  logic [127:0] re_data,
  input  logic [15:0]  re_tag,

  input  logic         pt_in_valid,
  input  logic [255:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [255:0] pt_out_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CLOCKS AND RESETS
  logic axi_clk;
  logic core_rst_n_q;
  logic axi_rst_n_q;
  logic aclken_q;

  prs_clk_div u_clk_div (
    .clk       (clk),
    .aclken    (aclken),
    .test_mode (test_mode),
    .axi_clk   (axi_clk)
  );

  always_ff @(posedge clk) begin
    core_rst_n_q <= rst_n;
    aclken_q     <= aclken;
  end

  always_ff @(posedge axi_clk) begin
    axi_rst_n_q <= s_axi_aresetn;
  end

  // Chains are stitched after placement; until then the tails are tied low
  assign scan_out = '0;

  // AXI DOMAIN TO CORE
  logic                      doorbell_req;
  logic [16:0]               doorbell_slot;
  logic [1:0]                numerology;
  logic                      tw_write_req;
  logic [7:0]                tw_index;
  logic [95:0]               tw_data;
  logic                      irq_clear_req;
  logic [4:0]                irq_clear_mask;
  logic                      axi_in_reset;
  logic                      tw_write;

  // CORE TO AXI DOMAIN
  logic                      eval_busy;
  logic                      ifft_busy;
  logic [7:0]                context_busy;
  logic [4:0]                irq_status;
  logic [15:0]               miss_count;
  logic [15:0]               abandon_count;
  logic [NUM_ENTRIES*16-1:0] drop_count;

  // RESOURCE TABLE
  logic        table_write_en;
  logic [4:0]  table_write_index;
  logic [1:0]  table_write_word;
  logic [31:0] table_write_data;
  logic        table_write_allowed;
  logic [4:0]  table_read_index;
  logic [1:0]  table_read_word;
  logic [31:0] table_read_data;
  logic        table_any_valid;
  logic [4:0]  table_index;
  logic        table_valid;
  logic [1:0]  table_layer;
  logic [3:0]  table_priority;
  logic [5:0]  table_repetitions;
  logic [3:0]  table_start_symbol;
  logic [3:0]  table_num_symbols;
  logic [3:0]  table_comb;
  logic [3:0]  table_comb_offset;
  logic [16:0] table_period;
  logic [3:0]  table_fp_shift;
  logic [16:0] table_slot_offset;
  logic [7:0]  table_deadline;
  logic [9:0]  table_prb_count;
  logic [11:0] table_sequence_id;
  logic [9:0]  table_window_start;

  // SCHEDULER AND DATAPATH
  logic        lookup_hit;
  logic [4:0]  lookup_entry;
  logic [5:0]  lookup_slot;
  logic [3:0]  lookup_symbol;
  logic [2:0]  lookup_ctx;
  logic [10:0] lookup_re_count;
  logic [11:0] lookup_sequence_id;
  logic [6:0]  lookup_ns;
  logic [9:0]  lookup_window_start;
  logic        sym_start;
  logic [2:0]  sym_start_ctx;
  logic [3:0]  sym_start_symbol;
  logic        sym_abandon;
  logic [2:0]  sym_abandon_ctx;
  logic        p5_start;
  logic [2:0]  p5_ctx;
  logic        p5_discard;
  logic        p5_first;
  logic        sym_done;
  logic [2:0]  sym_done_ctx;
  logic        scan_start;
  logic [2:0]  scan_ctx;
  logic [3:0]  scan_shift;
  logic        scan_done;
  logic [15:0] scan_peak_power;
  logic [7:0]  scan_peak_tap;
  logic [7:0]  scan_first_tap;
  logic        result_push;
  logic [63:0] result_push_data;
  logic [2:0]  result_space;

  // INTAKE TO IFFT
  logic             intake_set_ready;
  logic             intake_start;
  logic             intake_write;
  logic [3:0][7:0]  intake_write_address;
  logic [3:0][31:0] intake_write_data;
  logic             intake_done;
  logic [2:0]       intake_done_ctx;
  logic [10:0]      intake_done_re_count;
  logic [9:0]       intake_done_window_start;
  logic             intake_abandon;

  // IFFT TO ACCUMULATOR
  logic        tap_valid;
  logic [7:0]  tap_index;
  logic [31:0] tap_data;
  logic [2:0]  tap_ctx;
  logic        tap_first;
  logic        tap_discard;
  logic        tap_last;

  // MACRO PINS
  logic [3:0]        bank_a_enable;
  logic [3:0]        bank_a_write;
  logic [3:0][7:0]   bank_a_address;
  logic [3:0][31:0]  bank_a_write_data;
  logic [3:0][31:0]  bank_a_read_data;
  logic [3:0]        bank_b_enable;
  logic [3:0]        bank_b_write;
  logic [3:0][7:0]   bank_b_address;
  logic [3:0][31:0]  bank_b_write_data;
  logic [3:0][31:0]  bank_b_read_data;
  logic              twiddle_enable;
  logic              twiddle_write;
  logic [7:0]        twiddle_address;
  logic [127:0]      twiddle_write_data;
  logic [127:0]      twiddle_read_data;
  logic              acc_enable;
  logic              acc_write;
  logic [7:0]        acc_address;
  logic [127:0]      acc_write_data;
  logic [127:0]      acc_read_data;

  // AXI SLAVE AND TABLE
  prs_axil_regs #(
    .NUM_ENTRIES (NUM_ENTRIES)
  ) u_axil_regs (
    .clk                 (axi_clk),
    .rst_n               (axi_rst_n_q),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .irq                 (irq),
    .doorbell_req        (doorbell_req),
    .doorbell_slot       (doorbell_slot),
    .numerology          (numerology),
    .tw_write_req        (tw_write_req),
    .tw_index            (tw_index),
    .tw_data             (tw_data),
    .irq_clear_req       (irq_clear_req),
    .irq_clear_mask      (irq_clear_mask),
    .axi_in_reset        (axi_in_reset),
    .core_in_reset       (~core_rst_n_q),
    .eval_busy           (eval_busy),
    .ifft_busy           (ifft_busy),
    .context_busy        (context_busy),
    .irq_status          (irq_status),
    .miss_count          (miss_count),
    .abandon_count       (abandon_count),
    .drop_count          (drop_count),
    .table_write_en      (table_write_en),
    .table_write_index   (table_write_index),
    .table_write_word    (table_write_word),
    .table_write_data    (table_write_data),
    .table_write_allowed (table_write_allowed),
    .table_read_index    (table_read_index),
    .table_read_word     (table_read_word),
    .table_read_data     (table_read_data),
    .table_any_valid     (table_any_valid)
  );

  prs_resource_table #(
    .NUM_ENTRIES (NUM_ENTRIES)
  ) u_resource_table (
    .clk                (axi_clk),
    .rst_n              (axi_rst_n_q),
    .numerology         (numerology),
    .write_en           (table_write_en),
    .write_index        (table_write_index),
    .write_word         (table_write_word),
    .write_data         (table_write_data),
    .write_allowed      (table_write_allowed),
    .read_index         (table_read_index),
    .read_word          (table_read_word),
    .read_data          (table_read_data),
    .any_valid          (table_any_valid),
    .table_index        (table_index),
    .table_valid        (table_valid),
    .table_layer        (table_layer),
    .table_priority     (table_priority),
    .table_repetitions  (table_repetitions),
    .table_start_symbol (table_start_symbol),
    .table_num_symbols  (table_num_symbols),
    .table_comb         (table_comb),
    .table_comb_offset  (table_comb_offset),
    .table_period       (table_period),
    .table_fp_shift     (table_fp_shift),
    .table_slot_offset  (table_slot_offset),
    .table_deadline     (table_deadline),
    .table_prb_count    (table_prb_count),
    .table_sequence_id  (table_sequence_id),
    .table_window_start (table_window_start)
  );

  // SCHEDULER AND CONTEXTS
  prs_scheduler #(
    .NUM_ENTRIES (NUM_ENTRIES)
  ) u_scheduler (
    .clk                 (clk),
    .rst_n               (core_rst_n_q),
    .aclken_q            (aclken_q),
    .doorbell_req        (doorbell_req),
    .doorbell_slot       (doorbell_slot),
    .numerology          (numerology),
    .irq_clear_req       (irq_clear_req),
    .irq_clear_mask      (irq_clear_mask),
    .axi_in_reset        (axi_in_reset),
    .table_index         (table_index),
    .table_valid         (table_valid),
    .table_layer         (table_layer),
    .table_priority      (table_priority),
    .table_repetitions   (table_repetitions),
    .table_start_symbol  (table_start_symbol),
    .table_num_symbols   (table_num_symbols),
    .table_comb          (table_comb),
    .table_comb_offset   (table_comb_offset),
    .table_period        (table_period),
    .table_fp_shift      (table_fp_shift),
    .table_slot_offset   (table_slot_offset),
    .table_deadline      (table_deadline),
    .table_prb_count     (table_prb_count),
    .table_sequence_id   (table_sequence_id),
    .table_window_start  (table_window_start),
    .eval_busy           (eval_busy),
    .lookup_entry        (lookup_entry),
    .lookup_slot         (lookup_slot),
    .lookup_symbol       (lookup_symbol),
    .lookup_hit          (lookup_hit),
    .lookup_ctx          (lookup_ctx),
    .lookup_re_count     (lookup_re_count),
    .lookup_sequence_id  (lookup_sequence_id),
    .lookup_ns           (lookup_ns),
    .lookup_window_start (lookup_window_start),
    .sym_start           (sym_start),
    .sym_start_ctx       (sym_start_ctx),
    .sym_start_symbol    (sym_start_symbol),
    .sym_abandon         (sym_abandon),
    .sym_abandon_ctx     (sym_abandon_ctx),
    .p5_start            (p5_start),
    .p5_ctx              (p5_ctx),
    .p5_discard          (p5_discard),
    .p5_first            (p5_first),
    .sym_done            (sym_done),
    .sym_done_ctx        (sym_done_ctx),
    .scan_start          (scan_start),
    .scan_ctx            (scan_ctx),
    .scan_shift          (scan_shift),
    .scan_done           (scan_done),
    .scan_peak_power     (scan_peak_power),
    .scan_peak_tap       (scan_peak_tap),
    .scan_first_tap      (scan_first_tap),
    .push                (result_push),
    .push_data           (result_push_data),
    .queue_space         (result_space),
    .context_busy        (context_busy),
    .irq_status          (irq_status),
    .miss_count          (miss_count),
    .abandon_count       (abandon_count),
    .drop_count          (drop_count)
  );

  prs_result_queue u_result_queue (
    .clk       (clk),
    .rst_n     (core_rst_n_q),
    .push      (result_push),
    .push_data (result_push_data),
    .space     (result_space),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data)
  );

  // INTAKE AND CORRELATOR
  prs_intake u_intake (
    .clk                      (clk),
    .rst_n                    (core_rst_n_q),
    .re_valid                 (re_valid),
    .re_ready                 (re_ready),
    .re_data                  (re_data),
    .re_tag                   (re_tag),
    .eval_busy                (eval_busy),
    .lookup_entry             (lookup_entry),
    .lookup_slot              (lookup_slot),
    .lookup_symbol            (lookup_symbol),
    .lookup_hit               (lookup_hit),
    .lookup_ctx               (lookup_ctx),
    .lookup_re_count          (lookup_re_count),
    .lookup_sequence_id       (lookup_sequence_id),
    .lookup_ns                (lookup_ns),
    .lookup_window_start      (lookup_window_start),
    .sym_start                (sym_start),
    .sym_start_ctx            (sym_start_ctx),
    .sym_start_symbol         (sym_start_symbol),
    .sym_abandon              (sym_abandon),
    .sym_abandon_ctx          (sym_abandon_ctx),
    .intake_set_ready         (intake_set_ready),
    .intake_start             (intake_start),
    .intake_write             (intake_write),
    .intake_write_address     (intake_write_address),
    .intake_write_data        (intake_write_data),
    .intake_done              (intake_done),
    .intake_done_ctx          (intake_done_ctx),
    .intake_done_re_count     (intake_done_re_count),
    .intake_done_window_start (intake_done_window_start),
    .intake_abandon           (intake_abandon)
  );

  // IFFT
  // The twiddle commit is held for one AXI cycle and taken once
  assign tw_write = tw_write_req & aclken_q;

  prs_ifft_ctrl u_ifft (
    .clk                      (clk),
    .rst_n                    (core_rst_n_q),
    .intake_set_ready         (intake_set_ready),
    .intake_start             (intake_start),
    .intake_write             (intake_write),
    .intake_write_address     (intake_write_address),
    .intake_write_data        (intake_write_data),
    .intake_done              (intake_done),
    .intake_done_ctx          (intake_done_ctx),
    .intake_done_re_count     (intake_done_re_count),
    .intake_done_window_start (intake_done_window_start),
    .intake_abandon           (intake_abandon),
    .tw_write                 (tw_write),
    .tw_index                 (tw_index),
    .tw_data                  (tw_data),
    .p5_start                 (p5_start),
    .p5_ctx                   (p5_ctx),
    .p5_discard               (p5_discard),
    .p5_first                 (p5_first),
    .ifft_busy                (ifft_busy),
    .tap_valid                (tap_valid),
    .tap_index                (tap_index),
    .tap_data                 (tap_data),
    .tap_ctx                  (tap_ctx),
    .tap_first                (tap_first),
    .tap_discard              (tap_discard),
    .tap_last                 (tap_last),
    .bank_a_enable            (bank_a_enable),
    .bank_a_write             (bank_a_write),
    .bank_a_address           (bank_a_address),
    .bank_a_write_data        (bank_a_write_data),
    .bank_a_read_data         (bank_a_read_data),
    .bank_b_enable            (bank_b_enable),
    .bank_b_write             (bank_b_write),
    .bank_b_address           (bank_b_address),
    .bank_b_write_data        (bank_b_write_data),
    .bank_b_read_data         (bank_b_read_data),
    .twiddle_enable           (twiddle_enable),
    .twiddle_write            (twiddle_write),
    .twiddle_address          (twiddle_address),
    .twiddle_write_data       (twiddle_write_data),
    .twiddle_read_data        (twiddle_read_data)
  );

  // POWER, ACCUMULATION AND PEAK
  logic       scan_request;
  logic [7:0] scan_address;
  logic       scan_grant;

  prs_power_acc u_power_acc (
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .tap_valid      (tap_valid),
    .tap_index      (tap_index),
    .tap_data       (tap_data),
    .tap_ctx        (tap_ctx),
    .tap_first      (tap_first),
    .tap_discard    (tap_discard),
    .tap_last       (tap_last),
    .scan_request   (scan_request),
    .scan_address   (scan_address),
    .scan_grant     (scan_grant),
    .acc_enable     (acc_enable),
    .acc_write      (acc_write),
    .acc_address    (acc_address),
    .acc_write_data (acc_write_data),
    .acc_read_data  (acc_read_data),
    .sym_done       (sym_done),
    .sym_done_ctx   (sym_done_ctx)
  );

  prs_peak_detect u_peak_detect (
    .clk             (clk),
    .rst_n           (core_rst_n_q),
    .scan_start      (scan_start),
    .scan_ctx        (scan_ctx),
    .scan_shift      (scan_shift),
    .scan_done       (scan_done),
    .scan_peak_power (scan_peak_power),
    .scan_peak_tap   (scan_peak_tap),
    .scan_first_tap  (scan_first_tap),
    .scan_request    (scan_request),
    .scan_address    (scan_address),
    .scan_grant      (scan_grant),
    .acc_read_data   (acc_read_data)
  );

  // IFFT BANKS
  for (genvar lane = 0; lane < 4; lane++) begin : u_bank_a
    prs_sram_256x32 u_sram (
      .clk        (clk),
      .enable     (bank_a_enable[lane]),
      .write      (bank_a_write[lane]),
      .address    (bank_a_address[lane]),
      .write_data (bank_a_write_data[lane]),
      .read_data  (bank_a_read_data[lane])
    );
  end

  for (genvar lane = 0; lane < 4; lane++) begin : u_bank_b
    prs_sram_256x32 u_sram (
      .clk        (clk),
      .enable     (bank_b_enable[lane]),
      .write      (bank_b_write[lane]),
      .address    (bank_b_address[lane]),
      .write_data (bank_b_write_data[lane]),
      .read_data  (bank_b_read_data[lane])
    );
  end

  // TWIDDLE AND ACCUMULATOR RAMS
  prs_sram_256x128 u_twiddle (
    .clk        (clk),
    .enable     (twiddle_enable),
    .write      (twiddle_write),
    .address    (twiddle_address),
    .write_data (twiddle_write_data),
    .read_data  (twiddle_read_data)
  );

  prs_sram_256x128 u_acc (
    .clk        (clk),
    .enable     (acc_enable),
    .write      (acc_write),
    .address    (acc_address),
    .write_data (acc_write_data),
    .read_data  (acc_read_data)
  );

  // PASS-THROUGH
  prs_passthrough u_passthrough (
    .clk       (clk),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

endmodule
