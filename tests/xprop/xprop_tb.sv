// Four-state check that no control output is unknown once its domain's reset has acted.
module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HALF = 4.0064;
  localparam real HOST_HALF = 15.625;

  localparam logic [7:0] REG_CTRL    = 8'h01;
  localparam logic [7:0] REG_STATUS  = 8'h02;
  localparam logic [7:0] REG_STS_CFG = 8'h03;
  localparam logic [7:0] REG_PROMPT  = 8'h07;

  localparam logic [31:0] CTRL_ARM     = 32'h1;
  localparam logic [31:0] CTRL_CLEAR   = 32'h4;
  localparam logic [31:0] CTRL_CAPTURE = 32'h8;
  localparam logic [31:0] ONE_SUB_BLOCK = 32'h3000;   // one segment of one sub-block, spacing 8

  // DUT PORTS
  logic        clk_core     = 1'b0;
  logic        rst_core_n   = 1'bx;
  logic        clk_lane_i   = 1'b0;
  logic        rst_lane_i_n = 1'bx;
  logic [23:0] lane_i_data  = '0;
  logic        clk_lane_q   = 1'b0;
  logic        rst_lane_q_n = 1'bx;
  logic [23:0] lane_q_data  = '0;
  logic        sts_start    = 1'b0;
  logic        sts_valid    = 1'b0;
  logic [7:0]  sts_data     = '0;
  logic        sts_ready;
  logic        cir_valid;
  logic [63:0] cir_data;
  logic        cir_last;
  logic        cir_ready    = 1'b1;
  logic        trk_valid;
  logic [15:0] trk_ppm;
  logic        trk_lock;
  logic        clk_host     = 1'b0;
  logic        rst_host_n   = 1'bx;
  logic        host_req     = 1'b0;
  logic        host_we      = 1'b0;
  logic [7:0]  host_addr    = '0;
  logic [31:0] host_wdata   = '0;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic [7:0]  scan_in      = '0;
  logic [7:0]  scan_out;

  `HAVEL_TRK_TOP dut (.*);

  // CLOCKS
  initial forever #(CORE_HALF) clk_core = !clk_core;
  initial forever #(HOST_HALF) clk_host = !clk_host;

  initial begin
    #2.3;
    forever #(CORE_HALF) clk_lane_i = !clk_lane_i;
  end

  initial begin
    #6.9;
    forever #(CORE_HALF) clk_lane_q = !clk_lane_q;
  end

  // ADC RAMPS
  always @(negedge clk_lane_i)
    lane_i_data <= lane_i_data + 24'h041041;

  always @(negedge clk_lane_q)
    lane_q_data <= lane_q_data - 24'h03F03F;

  // RESET HAS ACTED
  // A domain's reset has acted once its pin has been low over two edges of
  // its own clock, which also clears that domain's reset synchronizer.
  int core_edges_in_reset = 0;
  int host_edges_in_reset = 0;
  int lane_i_edges_in_reset = 0;
  int lane_q_edges_in_reset = 0;

  always @(posedge clk_core)
    if (!rst_core_n && core_edges_in_reset < 2)
      core_edges_in_reset++;

  always @(posedge clk_host)
    if (!rst_host_n && host_edges_in_reset < 2)
      host_edges_in_reset++;

  always @(posedge clk_lane_i)
    if (!rst_lane_i_n && lane_i_edges_in_reset < 2)
      lane_i_edges_in_reset++;

  always @(posedge clk_lane_q)
    if (!rst_lane_q_n && lane_q_edges_in_reset < 2)
      lane_q_edges_in_reset++;

  bit core_acted;
  bit host_acted;

  assign core_acted = core_edges_in_reset == 2 && lane_i_edges_in_reset == 2 && lane_q_edges_in_reset == 2;
  assign host_acted = host_edges_in_reset == 2 && core_acted;

  // CHECKS
  longint cycle    = 0;
  int errors       = 0;
  int unknowns     = 0;
  int updates      = 0;
  int cir_words    = 0;
  int cir_lasts    = 0;
  int acks         = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR core cycle %0d: %s", cycle, text);
  endfunction

  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(negedge clk_core) begin
    if (core_acted && $isunknown({sts_ready, cir_valid, cir_last, trk_valid, trk_lock})) begin
      unknowns++;
      fail($sformatf("core control output unknown: sts_ready %b, cir_valid %b, cir_last %b, trk_valid %b, trk_lock %b",
                     sts_ready, cir_valid, cir_last, trk_valid, trk_lock));
    end
    if (trk_valid === 1'b1)
      updates++;
    if (cir_valid === 1'b1 && cir_ready) begin
      cir_words++;
      if (cir_last === 1'b1)
        cir_lasts++;
    end
  end

  always @(negedge clk_host) begin
    if (host_acted && $isunknown(host_ack)) begin
      unknowns++;
      fail("host_ack unknown");
    end
  end

  // HOST ACCESS
  // A host reset drops the request, as the MCU would, and the access is then
  // left without its acknowledge.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge clk_host);
    host_we    = write;
    host_addr  = address;
    host_wdata = data;
    host_req   = 1'b1;
    waited = 0;
    while (host_ack !== 1'b1 && rst_host_n && waited < 100) begin
      @(negedge clk_host);
      waited++;
    end
    read_data = host_rdata;
    if (host_ack === 1'b1)
      acks++;
    else if (rst_host_n)
      fail($sformatf("access to %h not acknowledged", address));
    host_req = 1'b0;
    while (host_ack !== 1'b0 && waited < 200) begin
      @(negedge clk_host);
      waited++;
    end
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  // Every bit of STATUS (CIR_BAD among them) and of STS_CFG (BAD_UNLOCKED
  // from release 1.4) must be known once the core reset has acted.
  task automatic check_known(input string when);
    logic [31:0] value;
    access(1'b0, REG_STATUS, 32'h0, value);
    if ($isunknown(value))
      fail($sformatf("STATUS %b unknown %s", value, when));
    access(1'b0, REG_STS_CFG, 32'h0, value);
    if ($isunknown(value))
      fail($sformatf("STS_CFG %b unknown %s", value, when));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // STS
  // sts_valid stays high with a new byte after each transfer, so the block
  // takes every byte as soon as it has room.
  always @(negedge clk_core)
    if (sts_valid && sts_ready === 1'b1)
      sts_data <= sts_data * 8'd5 + 8'd3;

  task automatic run_sts(input int limit_cycles);
    int lasts;
    lasts = cir_lasts;
    @(negedge clk_core);
    sts_start = 1'b1;
    sts_valid = 1'b1;
    @(negedge clk_core);
    sts_start = 1'b0;
    for (int count = 0; count < limit_cycles && cir_lasts == lasts; count++)
      @(negedge clk_core);
    sts_valid = 1'b0;
  endtask

  // SEQUENCE
  // Every reset pin falls from unknown to low at the start, and each domain
  // begins unknown. They
  // are released one by one, an STS runs, then each domain is reset alone in
  // mid-traffic and the STS is repeated.
  logic [31:0] status;

  initial begin
    #0.5;
    rst_core_n   = 1'b0;
    rst_lane_i_n = 1'b0;
    rst_lane_q_n = 1'b0;
    rst_host_n   = 1'b0;
    #100.0;
    rst_lane_i_n = 1'b1;
    #13.1;
    rst_lane_q_n = 1'b1;
    #21.7;
    rst_core_n = 1'b1;
    #9.4;
    rst_host_n = 1'b1;
    core_cycles(60);
    check_known("after the first release");

    write_reg(REG_STS_CFG, ONE_SUB_BLOCK);
    write_reg(REG_CTRL, CTRL_CAPTURE);
    write_reg(REG_CTRL, CTRL_CLEAR);
    write_reg(REG_CTRL, CTRL_ARM);
    access(1'b0, REG_STATUS, 32'h0, status);
    if (status[0] !== 1'b1)
      fail($sformatf("not armed after ARM, STATUS %h", status));
    run_sts(1500);

    // core reset alone, in mid-STS
    run_sts(60);
    #1.3;
    rst_core_n = 1'b0;
    core_cycles(8);
    #0.7;
    rst_core_n = 1'b1;
    core_cycles(40);
    check_known("after a core reset in mid-STS");
    write_reg(REG_STS_CFG, ONE_SUB_BLOCK);
    write_reg(REG_CTRL, CTRL_ARM);
    run_sts(1500);

    // lane I reset alone, in mid-STS
    run_sts(100);
    rst_lane_i_n = 1'b0;
    core_cycles(9);
    rst_lane_i_n = 1'b1;
    core_cycles(1500);

    // host reset alone, during a write
    fork
      write_reg(REG_PROMPT, 32'd9);
    join_none
    @(posedge host_req);
    #40.0;
    rst_host_n = 1'b0;
    wait (!host_req);
    #70.0;
    rst_host_n = 1'b1;
    core_cycles(40);
    write_reg(REG_CTRL, CTRL_CLEAR);
    write_reg(REG_CTRL, CTRL_ARM);
    run_sts(1500);
    check_known("after the last STS");

    // A run that never reached the outputs would prove nothing
    if (updates < 4 || cir_lasts < 4 || acks < 9)
      fail($sformatf("too little traffic: %0d updates, %0d CIRs, %0d acknowledged accesses", updates, cir_lasts, acks));
    $display("%0d updates, %0d CIR words in %0d CIRs, %0d accesses, %0d unknown control outputs",
             updates, cir_words, cir_lasts, acks, unknowns);
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d errors", errors);
      $error("control output unknown after reset");
    end
    $finish;
  end

  initial begin
    #200000.0;
    fail("watchdog");
    $display("XPROP FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
