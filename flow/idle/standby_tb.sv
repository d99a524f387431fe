// Boots grasse_prs over AXI, then holds every port still and dumps a window of the running clock.
`timescale 1ns / 1ps

module standby_tb;

  localparam int BOOT_WORDS     = 4096;
  localparam int HANDSHAKE_AXI  = 1000;  // AXI cycles for one phase of an access
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ  = 8'h02;

  import "DPI-C" function void idle_dump_start();
  import "DPI-C" function void idle_dump_stop();

  // CLOCK AND CONTROL
  real     period_ns;
  logic    clk;
  logic    aclken;
  logic    rst_n;
  logic    s_axi_aresetn;
  longint  cycle;
  event    drive_ev;
  event    sample_ev;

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

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("STANDBY FAIL cycle %0d: %s", cycle, message);
  endtask

  // CLOCK, ACLKEN AND SAMPLE POINTS
  // Inputs change a quarter period after the rising edge and outputs are read
  // a quarter period before the next one. The last quarter takes the rounding,
  // so the period is exact to 1 ps.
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

  // AXI MASTER
  // One access at a time, with bready and rready high, as a firmware core
  // would issue them. A ready or valid is judged at the sample point of an
  // AXI cycle, so the transfer takes place at the edge that closes it.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;
    axi_drive();
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    waited = 0;
    forever begin
      at_sample();
      if (s_axi_awready && s_axi_wready) break;
      if (++waited > HANDSHAKE_AXI) begin
        fail($sformatf("write %h: no awready and wready", address));
        break;
      end
      axi_drive();
    end
    axi_drive();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    waited = 0;
    forever begin
      at_sample();
      if (s_axi_bvalid) break;
      if (++waited > HANDSHAKE_AXI) begin
        fail($sformatf("write %h: no bvalid", address));
        break;
      end
      axi_drive();
    end
    response = s_axi_bresp;
    axi_drive();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    axi_drive();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    waited = 0;
    forever begin
      at_sample();
      if (s_axi_arready) break;
      if (++waited > HANDSHAKE_AXI) begin
        fail($sformatf("read %h: no arready", address));
        break;
      end
      axi_drive();
    end
    axi_drive();
    s_axi_arvalid = 1'b0;
    waited = 0;
    forever begin
      at_sample();
      if (s_axi_rvalid) break;
      if (++waited > HANDSHAKE_AXI) begin
        fail($sformatf("read %h: no rvalid", address));
        break;
      end
      axi_drive();
    end
    data     = s_axi_rdata;
    response = s_axi_rresp;
    axi_drive();
    s_axi_rready = 1'b0;
  endtask

  // PORT WATCH
  // Every change of a port from the sample point before the window's first
  // edge to the drive point after its last is counted by group. The clock and
  // aclken are the only inputs that may move.
  bit     watching = 1'b0;
  longint re_changes    = 0;
  longint pt_changes    = 0;
  longint res_changes   = 0;
  longint axi_changes   = 0;
  longint irq_changes   = 0;
  longint reset_changes = 0;
  longint test_changes  = 0;

  wire [145:0] re_ports  = {re_valid, re_ready, re_data, re_tag};
  wire [513:0] pt_ports  = {pt_in_valid, pt_in_data, pt_out_valid, pt_out_data};
  wire [65:0]  res_ports = {res_valid, res_ready, res_data};
  wire [117:0] axi_ports = {s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready, s_axi_wdata,
                            s_axi_wstrb, s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready,
                            s_axi_araddr, s_axi_rvalid, s_axi_rready, s_axi_rdata, s_axi_rresp};
  wire [1:0]   reset_ports = {rst_n, s_axi_aresetn};
  wire [33:0]  test_ports  = {scan_en, test_mode, scan_in, scan_out};
  wire [1043:0] all_ports  = {re_ports, pt_ports, res_ports, axi_ports, irq, reset_ports, test_ports};

  always @(re_ports)    if (watching) re_changes++;
  always @(pt_ports)    if (watching) pt_changes++;
  always @(res_ports)   if (watching) res_changes++;
  always @(axi_ports)   if (watching) axi_changes++;
  always @(irq)         if (watching) irq_changes++;
  always @(reset_ports) if (watching) reset_changes++;
  always @(test_ports)  if (watching) test_changes++;

  // INJECTED TRAFFIC
  // +standby_inject=KIND puts one beat of traffic into the middle of the
  // window, which the port watch must report.
  task automatic inject(input string kind);
    logic [31:0] data;
    logic [1:0]  response;
    case (kind)
      "pt": begin
        pt_in_valid = 1'b1;
        pt_in_data  = {8{32'h5a5a_a5a5}};
        at_drive();
        pt_in_valid = 1'b0;
        pt_in_data  = '0;
      end
      "re": begin
        re_valid = 1'b1;
        re_tag   = 16'h8000;
        re_data  = {4{32'h0100_0100}};
        at_drive();
        re_valid = 1'b0;
        re_tag   = '0;
        re_data  = '0;
      end
      "axi": axi_read(12'h000, data, response);
      "res_ready": begin
        res_ready = 1'b0;
        at_drive();
        res_ready = 1'b1;
      end
      default: fail($sformatf("unknown +standby_inject=%s", kind));
    endcase
    $display("STANDBY INJECT %s at cycle %0d", kind, cycle);
  endtask

  // BOOT, SETTLE AND WINDOW
  logic [63:0] boot [BOOT_WORDS];

  initial begin
    string       boot_file;
    string       inject_kind;
    int          settle;
    int          window;
    int          writes;
    int          reads;
    longint      first;
    longint      last;
    logic [31:0] data;
    logic [1:0]  response;
    logic [1043:0] opening;

    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    re_valid      = 1'b0;
    re_tag        = '0;
    re_data       = '0;
    pt_in_valid   = 1'b0;
    pt_in_data    = '0;
    res_ready     = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    for (int i = 0; i < BOOT_WORDS; i++) boot[i] = '0;

    if (!$value$plusargs("standby_boot=%s", boot_file)) begin
      $display("STANDBY FAIL no +standby_boot given");
      $finish;
    end
    if (!$value$plusargs("standby_settle=%d", settle)) settle = 256;
    if (!$value$plusargs("standby_cycles=%d", window)) window = 2944;
    if (!$value$plusargs("standby_inject=%s", inject_kind)) inject_kind = "";
    $readmemh(boot_file, boot);
    if (boot[0][63:56] != OP_READ || boot[0][47:32] != 16'h000) begin
      $display("STANDBY FAIL %s does not start with the INFO read", boot_file);
      $finish;
    end

    // both domains held for 8 cycles, 4 AXI edges
    repeat (8) at_drive();
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (4) at_drive();

    writes = 0;
    reads  = 0;
    for (int i = 0; i < BOOT_WORDS && boot[i][63:56] != 8'h00; i++) begin
      case (boot[i][63:56])
        OP_WRITE: begin
          axi_write(boot[i][43:32], boot[i][31:0], response);
          if (response !== boot[i][49:48])
            fail($sformatf("write %h = %h: bresp %0d, expected %0d", boot[i][43:32], boot[i][31:0], response,
                           boot[i][49:48]));
          writes++;
        end
        OP_READ: begin
          axi_read(boot[i][43:32], data, response);
          if (response !== boot[i][49:48] || data !== boot[i][31:0])
            fail($sformatf("read %h: %h resp %0d, expected %h resp %0d", boot[i][43:32], data, response,
                           boot[i][31:0], boot[i][49:48]));
          reads++;
        end
        default: fail($sformatf("boot line %0d: unknown access %h", i, boot[i]));
      endcase
    end
    axi_drive();
    s_axi_awaddr = '0;
    s_axi_wdata  = '0;
    s_axi_wstrb  = '0;
    s_axi_araddr = '0;
    $display("STANDBY BOOT %0d writes %0d reads, done in cycle %0d, %0d failures", writes, reads, cycle, failures);

    first = cycle + settle;
    last  = first + window - 1;
    while (cycle < first - 1) at_drive();
    at_sample();
    opening  = all_ports;
    watching = 1'b1;
    wait (cycle == first);
    idle_dump_start();
    if (inject_kind != "") begin
      while (cycle < first + window / 2) at_drive();
      inject(inject_kind);
    end
    wait (cycle == last + 1);
    idle_dump_stop();
    at_drive();
    watching = 1'b0;
    if (all_ports !== opening) fail("the ports end the window other than they began it");

    $display("STANDBY DUMP %0d %0d cycles %0d changes re %0d pt %0d res %0d axi %0d irq %0d reset %0d test %0d",
             first, last, window, re_changes, pt_changes, res_changes, axi_changes, irq_changes, reset_changes,
             test_changes);
    $display("STANDBY LEVELS re_ready %0b res_valid %0b pt_out_valid %0b irq %0b awready %0b bvalid %0b rvalid %0b",
             re_ready, res_valid, pt_out_valid, irq, s_axi_awready, s_axi_bvalid, s_axi_rvalid);
    if (re_changes + pt_changes + res_changes + axi_changes + irq_changes + reset_changes + test_changes > 0)
      fail("a port moved in the window");
    if (failures == 0) $display("STANDBY PASS");
    else               $display("STANDBY FAIL %0d failures", failures);
    $finish;
  end

endmodule
