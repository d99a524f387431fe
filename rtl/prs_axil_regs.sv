// AXI4-Lite slave and register file.
module prs_axil_regs #(
  parameter int NUM_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  output logic        doorbell_req,
  output logic [16:0] doorbell_slot,
  output logic [1:0]  numerology,
  output logic        tw_write_req,
  output logic [7:0]  tw_index,
  output logic [95:0] tw_data,
  output logic        irq_clear_req,
  output logic [4:0]  irq_clear_mask,
  output logic        axi_in_reset,

  input  logic        core_in_reset,
  input  logic        eval_busy,
  input  logic        ifft_busy,
  input  logic [7:0]  context_busy,
  input  logic [4:0]  irq_status,
  input  logic [15:0] miss_count,
  input  logic [15:0] abandon_count,
  input  logic [NUM_ENTRIES*16-1:0] drop_count,

  output logic        table_write_en,
  output logic [4:0]  table_write_index,
  output logic [1:0]  table_write_word,
  output logic [31:0] table_write_data,
  input  logic        table_write_allowed,
  output logic [4:0]  table_read_index,
  output logic [1:0]  table_read_word,
  input  logic [31:0] table_read_data,
  input  logic        table_any_valid
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ADDRESS DECODE
  typedef enum logic [3:0] {
    REG_INFO,
    REG_CONTROL,
    REG_DOORBELL,
    REG_STATUS,
    REG_IRQ_STATUS,
    REG_IRQ_ENABLE,
    REG_MISS_COUNT,
    REG_ABANDON_COUNT,
    REG_TW_INDEX,
    REG_TW_DATA0,
    REG_TW_DATA1,
    REG_TW_DATA2,
    REG_ENTRY,
    REG_DROP_COUNT,
    REG_NONE
  } reg_t;

  function automatic reg_t decode(input logic [11:2] address);
    logic [7:0] entry_row;
    logic [9:0] drop_row;
    entry_row = address[11:4] - 8'h10;
    drop_row  = address[11:2] - 10'h100;
    decode    = REG_NONE;
    case (address[11:2])
      10'h000: decode = REG_INFO;
      10'h001: decode = REG_CONTROL;
      10'h002: decode = REG_DOORBELL;
      10'h003: decode = REG_STATUS;
      10'h004: decode = REG_IRQ_STATUS;
      10'h005: decode = REG_IRQ_ENABLE;
      10'h006: decode = REG_MISS_COUNT;
      10'h007: decode = REG_ABANDON_COUNT;
      10'h008: decode = REG_TW_INDEX;
      10'h009: decode = REG_TW_DATA0;
      10'h00A: decode = REG_TW_DATA1;
      10'h00B: decode = REG_TW_DATA2;
      default: begin
        if ((address[11:8] == 4'h1 || address[11:8] == 4'h2) && entry_row < 8'(NUM_ENTRIES)) begin
          decode = REG_ENTRY;
        end else if (address[11:8] == 4'h4 && drop_row < 10'(NUM_ENTRIES)) begin
          decode = REG_DROP_COUNT;
        end
      end
    endcase
  endfunction

  function automatic logic needs_core(input reg_t kind);
    needs_core = (kind == REG_STATUS) || (kind == REG_IRQ_STATUS) || (kind == REG_MISS_COUNT)
              || (kind == REG_ABANDON_COUNT) || (kind == REG_DROP_COUNT);
  endfunction

  // AXI-DOMAIN REGISTERS
  logic [1:0]  numerology_q;
  logic [16:0] doorbell_slot_q;
  logic        doorbell_req_q;
  logic [4:0]  irq_enable_q;
  logic [7:0]  tw_index_q;
  logic [31:0] tw_data0_q;
  logic [31:0] tw_data1_q;
  logic [31:0] tw_data2_q;
  logic        tw_write_req_q;
  logic        irq_clear_req_q;
  logic [4:0]  irq_clear_mask_q;
  logic        irq_q;
  logic        axi_in_reset_q;

  // WRITE CHANNEL
  typedef enum logic [2:0] {
    W_IDLE,
    W_ACCEPT,
    W_CHECK,
    W_COMMIT,
    W_RESPONSE
  } write_state_t;

  write_state_t write_state_q;
  logic [11:2]  write_address_q;
  logic [31:0]  write_data_q;
  logic         write_strobe_ok_q;
  reg_t         write_kind_q;
  logic         write_ok_q;
  logic         awready_q;
  logic         bvalid_q;
  logic [1:0]   bresp_q;

  reg_t         write_kind;
  logic         write_held;
  logic         write_ok;
  logic [16:0]  slots;
  logic         commit_ok;

  assign write_kind = decode(write_address_q);
  assign slots      = 17'd10240 << numerology_q;
  assign write_held = eval_busy && (write_kind == REG_ENTRY || write_kind == REG_CONTROL);

  always_comb begin
    case (write_kind)
      REG_CONTROL:    write_ok = !table_any_valid;
      REG_DOORBELL:   write_ok = write_data_q[16:0] < slots;
      REG_IRQ_STATUS: write_ok = 1'b1;
      REG_IRQ_ENABLE: write_ok = 1'b1;
      REG_TW_INDEX:   write_ok = 1'b1;
      REG_TW_DATA0:   write_ok = 1'b1;
      REG_TW_DATA1:   write_ok = 1'b1;
      REG_TW_DATA2:   write_ok = 1'b1;
      REG_ENTRY:      write_ok = table_write_allowed;
      default:        write_ok = 1'b0;
    endcase
  end

  // Core reset and a running evaluation are sampled at the completing edge
  always_comb begin
    commit_ok = write_ok_q;
    if (write_kind_q == REG_DOORBELL || write_kind_q == REG_IRQ_STATUS || write_kind_q == REG_TW_DATA2) begin
      commit_ok = write_ok_q && !core_in_reset;
    end
    if (write_kind_q == REG_DOORBELL && eval_busy) begin
      commit_ok = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state_q <= W_IDLE;
      awready_q     <= 1'b0;
      bvalid_q      <= 1'b0;
      bresp_q       <= RESP_OKAY;
    end else begin
      case (write_state_q)
        W_IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            awready_q     <= 1'b1;
            write_state_q <= W_ACCEPT;
          end
        end
        W_ACCEPT: begin
          awready_q     <= 1'b0;
          write_state_q <= W_CHECK;
        end
        W_CHECK: begin
          if (!write_held) begin
            write_state_q <= W_COMMIT;
          end
        end
        W_COMMIT: begin
          bvalid_q      <= 1'b1;
          bresp_q       <= commit_ok ? RESP_OKAY : RESP_SLVERR;
          write_state_q <= W_RESPONSE;
        end
        default: begin
          if (s_axi_bready) begin
            bvalid_q      <= 1'b0;
            write_state_q <= W_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (write_state_q == W_ACCEPT) begin
      write_address_q   <= s_axi_awaddr[11:2];
      write_data_q      <= s_axi_wdata;
      write_strobe_ok_q <= (s_axi_wstrb == 4'hF);
    end
  end

  always_ff @(posedge clk) begin
    if (write_state_q == W_CHECK) begin
      write_kind_q <= write_kind;
      write_ok_q   <= write_ok && write_strobe_ok_q;
    end
  end

  // REGISTER UPDATES
  logic commit;

  assign commit = (write_state_q == W_COMMIT) && commit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      numerology_q     <= '0;
      doorbell_slot_q  <= '0;
      doorbell_req_q   <= 1'b0;
      irq_enable_q     <= '0;
      tw_index_q       <= '0;
      tw_data0_q       <= '0;
      tw_data1_q       <= '0;
      tw_data2_q       <= '0;
      tw_write_req_q   <= 1'b0;
      irq_clear_req_q  <= 1'b0;
      irq_clear_mask_q <= '0;
    end else begin
      doorbell_req_q  <= commit && (write_kind_q == REG_DOORBELL);
      tw_write_req_q  <= commit && (write_kind_q == REG_TW_DATA2);
      irq_clear_req_q <= commit && (write_kind_q == REG_IRQ_STATUS);

      if (commit && write_kind_q == REG_CONTROL) begin
        numerology_q <= write_data_q[1:0];
      end
      if (commit && write_kind_q == REG_DOORBELL) begin
        doorbell_slot_q <= write_data_q[16:0];
      end
      if (commit && write_kind_q == REG_IRQ_ENABLE) begin
        irq_enable_q <= write_data_q[4:0];
      end
      if (commit && write_kind_q == REG_IRQ_STATUS) begin
        irq_clear_mask_q <= write_data_q[4:0];
      end
      if (commit && write_kind_q == REG_TW_DATA0) begin
        tw_data0_q <= write_data_q;
      end
      if (commit && write_kind_q == REG_TW_DATA1) begin
        tw_data1_q <= write_data_q;
      end
      if (commit && write_kind_q == REG_TW_DATA2) begin
        tw_data2_q <= write_data_q;
      end

      // The index moves one cycle after the commit, so the core sees the
      // committed index while the request is high
      if (commit && write_kind_q == REG_TW_INDEX) begin
        tw_index_q <= write_data_q[7:0];
      end else if (tw_write_req_q) begin
        tw_index_q <= tw_index_q + 8'd1;
      end
    end
  end

  // TABLE WRITE PORT
  assign table_write_en    = (write_state_q == W_COMMIT) && (write_kind_q == REG_ENTRY) && write_ok_q;
  assign table_write_index = 5'(write_address_q[11:4] - 8'h10);
  assign table_write_word  = write_address_q[3:2];
  assign table_write_data  = write_data_q;

  // READ CHANNEL
  typedef enum logic [1:0] {
    R_IDLE,
    R_ACCEPT,
    R_DATA,
    R_RESPONSE
  } read_state_t;

  read_state_t read_state_q;
  logic [11:2] read_address_q;
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  reg_t        read_kind;
  logic [31:0] read_value;
  logic [9:0]  drop_row;

  assign read_kind        = decode(read_address_q);
  assign drop_row         = read_address_q[11:2] - 10'h100;
  assign table_read_index = 5'(read_address_q[11:4] - 8'h10);
  assign table_read_word  = read_address_q[3:2];

  always_comb begin
    read_value = '0;
    case (read_kind)
      REG_INFO:          read_value = {16'h5052, 4'h0, 4'd8, 8'(NUM_ENTRIES)};
      REG_CONTROL:       read_value = {30'b0, numerology_q};
      REG_DOORBELL:      read_value = {15'b0, doorbell_slot_q};
      REG_STATUS:        read_value = {16'b0, context_busy, 6'b0, ifft_busy, eval_busy};
      REG_IRQ_STATUS:    read_value = {27'b0, irq_status};
      REG_IRQ_ENABLE:    read_value = {27'b0, irq_enable_q};
      REG_MISS_COUNT:    read_value = {16'b0, miss_count};
      REG_ABANDON_COUNT: read_value = {16'b0, abandon_count};
      REG_TW_INDEX:      read_value = {24'b0, tw_index_q};
      REG_TW_DATA0:      read_value = tw_data0_q;
      REG_TW_DATA1:      read_value = tw_data1_q;
      REG_TW_DATA2:      read_value = tw_data2_q;
      REG_ENTRY:         read_value = table_read_data;
      REG_DROP_COUNT: begin
        for (int e = 0; e < NUM_ENTRIES; e++) begin
          if (drop_row == 10'(e)) begin
            read_value = {16'b0, drop_count[16*e +: 16]};
          end
        end
      end
      default:           read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state_q <= R_IDLE;
      arready_q    <= 1'b0;
      rvalid_q     <= 1'b0;
      rdata_q      <= '0;
      rresp_q      <= RESP_OKAY;
    end else begin
      case (read_state_q)
        R_IDLE: begin
          if (s_axi_arvalid) begin
            arready_q    <= 1'b1;
            read_state_q <= R_ACCEPT;
          end
        end
        R_ACCEPT: begin
          arready_q    <= 1'b0;
          read_state_q <= R_DATA;
        end
        R_DATA: begin
          rvalid_q     <= 1'b1;
          read_state_q <= R_RESPONSE;
          if (read_kind == REG_NONE || (needs_core(read_kind) && core_in_reset)) begin
            rdata_q <= '0;
            rresp_q <= RESP_SLVERR;
          end else begin
            rdata_q <= read_value;
            rresp_q <= RESP_OKAY;
          end
        end
        default: begin
          if (s_axi_rready) begin
            rvalid_q     <= 1'b0;
            read_state_q <= R_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_state_q == R_ACCEPT) begin
      read_address_q <= s_axi_araddr[11:2];
    end
  end

  // INTERRUPT AND RESET STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status & irq_enable_q);
    end
  end

  always_ff @(posedge clk) begin
    axi_in_reset_q <= !rst_n;
  end

  // OUTPUTS
  assign s_axi_awready  = awready_q;
  assign s_axi_wready   = awready_q;
  assign s_axi_bvalid   = bvalid_q;
  assign s_axi_bresp    = bresp_q;
  assign s_axi_arready  = arready_q;
  assign s_axi_rvalid   = rvalid_q;
  assign s_axi_rdata    = rdata_q;
  assign s_axi_rresp    = rresp_q;
  assign irq            = irq_q;

  assign doorbell_req   = doorbell_req_q;
  assign doorbell_slot  = doorbell_slot_q;
  assign numerology     = numerology_q;
  assign tw_write_req   = tw_write_req_q;
  assign tw_index       = tw_index_q;
  assign tw_data        = {tw_data2_q, tw_data1_q, tw_data0_q};
  assign irq_clear_req  = irq_clear_req_q;
  assign irq_clear_mask = irq_clear_mask_q;
  assign axi_in_reset   = axi_in_reset_q;

endmodule
