// Smoke bench of the top: resets, a register write and read through the host port, and arming.
module smoke_tb;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_lane_i = 1'b0;
  logic clk_lane_q = 1'b0;
  logic clk_host = 1'b0;

  always #4.0064 clk_core = !clk_core;
  always #15.625 clk_host = !clk_host;

  initial begin
    #1.7;
    forever #4.0065 clk_lane_i = !clk_lane_i;
  end

  initial begin
    #6.1;
    forever #4.0063 clk_lane_q = !clk_lane_q;
  end

  // PINS
  logic        rst_core_n = 1'b0;
  logic        rst_lane_i_n = 1'b0;
  logic        rst_lane_q_n = 1'b0;
  logic        rst_host_n = 1'b0;
  logic [23:0] lane_i_data = '0;
  logic [23:0] lane_q_data = '0;
  logic        sts_start = 1'b0;
  logic        sts_valid = 1'b0;
  logic [7:0]  sts_data = '0;
  logic        sts_ready;
  logic        cir_valid;
  logic [63:0] cir_data;
  logic        cir_last;
  logic        cir_ready = 1'b1;
  logic        trk_valid;
  logic [15:0] trk_ppm;
  logic        trk_lock;
  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [7:0]  host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  `HAVEL_TRK_TOP dut (.*);

  // ADC RAMPS
  // Each lane counts words, so the captured words show the pairing
  logic [23:0] ramp_i = '0;
  logic [23:0] ramp_q = '0;

  always @(negedge clk_lane_i) begin
    ramp_i      <= ramp_i + 1'b1;
    lane_i_data <= ramp_i;
  end

  always @(negedge clk_lane_q) begin
    ramp_q      <= ramp_q + 1'b1;
    lane_q_data <= ramp_q;
  end

  // CHECKS
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t: %s", $time, what);
  endtask

  // Core outputs stay low in reset, and host_ack too. Once reset has acted no
  // control output is unknown, which a four-state run checks.
  int core_running_cycles = 0;

  always @(negedge clk_core) begin
    core_running_cycles <= rst_core_n ? core_running_cycles + 1 : 0;
    if (core_running_cycles > 4 && rst_host_n
        && $isunknown({sts_ready, cir_valid, cir_last, trk_valid, trk_lock, host_ack})) begin
      fail("control output unknown after reset");
    end
    if (!rst_core_n && (sts_ready || cir_valid || trk_valid || trk_lock)) begin
      fail("core output high during the core reset");
    end
    if ((!rst_core_n || !rst_host_n) && host_ack) begin
      fail("host_ack during a reset");
    end
    if (scan_out !== 8'h00) begin
      fail("scan_out before stitching");
    end
  end

  // HOST BUS FUNCTIONAL MODEL
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(posedge clk_host);
    #2;
    host_req   = 1'b1;
    host_we    = write;
    host_addr  = address;
    host_wdata = data;
    waited = 0;
    while (host_ack !== 1'b1 && waited < 200) begin
      @(posedge clk_host);
      #2;
      waited++;
    end
    if (host_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address %h", address));
    end
    read_data = host_rdata;
    host_req = 1'b0;
    while (host_ack !== 1'b0 && waited < 400) begin
      @(posedge clk_host);
      #2;
      waited++;
    end
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored_read;
    access(1'b1, address, data, ignored_read);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    access(1'b0, address, 32'h0, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h read %h, expected %h", address, data, expected));
    end
  endtask

  // SEQUENCE
  logic [31:0] level;
  logic [31:0] word_i;
  logic [31:0] word_q;

  initial begin
    // Releases in an order of their own per domain
    #93.1;
    rst_lane_q_n = 1'b1;
    #17.9;
    rst_core_n = 1'b1;
    #40.2;
    rst_lane_i_n = 1'b1;
    #61.0;
    rst_host_n = 1'b1;

    // A first access right after the host reset ends
    expect_reg(8'h00, {24'h48_5452, 8'(`HAVEL_TRK_TAPS)});
    expect_reg(8'h03, 32'h0000_31FF);
    expect_reg(8'h05, 32'h0000_0F71);

    // Lane I was still in reset when the core left reset, so its error is set
    expect_reg(8'h02, 32'h0000_0010, 32'h0000_0FFF);
    write_reg(8'h01, 32'h4);
    expect_reg(8'h02, 32'h0000_0000, 32'h0000_0FFF);

    // A write and its read back
    write_reg(8'h03, 32'hFFFF_2C05);
    expect_reg(8'h03, 32'h0000_2C05);
    write_reg(8'h09, 32'h0000_0400);
    expect_reg(8'h09, 32'h0000_0400);

    // The read side centres both FIFOs while no STS runs
    repeat (200) @(posedge clk_core);
    access(1'b0, 8'h0F, 32'h0, level);
    if (level[4:0] < 5'd4 || level[4:0] > 5'd8 || level[12:8] < 5'd4 || level[12:8] > 5'd8) begin
      fail($sformatf("FIFO levels %h not centred", level));
    end

    // CAPTURE gives one word of each lane, each from its own ramp
    write_reg(8'h01, 32'h8);
    access(1'b0, 8'h0C, 32'h0, word_i);
    access(1'b0, 8'h0D, 32'h0, word_q);
    $display("levels %h, captured I %h and Q %h", level, word_i, word_q);
    if (word_i == 0 || word_q == 0) begin
      fail($sformatf("captured words %h %h", word_i, word_q));
    end

    // ARM: STATUS shows ARMED and no ARM_REFUSED or error
    write_reg(8'h01, 32'h1);
    expect_reg(8'h02, 32'h0000_0001, 32'h0000_0FFF);

    // DISARM, then ARM again
    write_reg(8'h01, 32'h2);
    expect_reg(8'h02, 32'h0000_0000, 32'h0000_0FFF);
    write_reg(8'h01, 32'h1);
    expect_reg(8'h02, 32'h0000_0001, 32'h0000_0FFF);

    // A lane reset disarms and leaves the sticky lane error
    rst_lane_q_n = 1'b0;
    #100;
    rst_lane_q_n = 1'b1;
    repeat (50) @(posedge clk_core);
    expect_reg(8'h02, 32'h0000_0020, 32'h0000_0FFF);
    write_reg(8'h01, 32'h4);
    write_reg(8'h01, 32'h1);
    expect_reg(8'h02, 32'h0000_0001, 32'h0000_0FFF);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
