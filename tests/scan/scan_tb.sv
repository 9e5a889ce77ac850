// Scan shift through every chain of the stitched netlist, in the shift mode.
module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS     = 8;
  localparam int  MAX_LENGTH = 4096;
  localparam int  CHECKED    = 256;     // bits compared at each scan_out
  localparam real PERIOD     = 40.0;

  // DUT PORTS
  logic        clk_core     = 1'b0;
  logic        rst_core_n   = 1'b1;
  logic        clk_lane_i   = 1'b0;
  logic        rst_lane_i_n = 1'b1;
  logic [23:0] lane_i_data  = '0;
  logic        clk_lane_q   = 1'b0;
  logic        rst_lane_q_n = 1'b1;
  logic [23:0] lane_q_data  = '0;
  logic        sts_start    = 1'b0;
  logic        sts_valid    = 1'b0;
  logic [7:0]  sts_data     = '0;
  logic        sts_ready;
  logic        cir_valid;
  logic [63:0] cir_data;
  logic        cir_last;
  logic        cir_ready    = 1'b0;
  logic        trk_valid;
  logic [15:0] trk_ppm;
  logic        trk_lock;
  logic        clk_host     = 1'b0;
  logic        rst_host_n   = 1'b1;
  logic        host_req     = 1'b0;
  logic        host_we      = 1'b0;
  logic [7:0]  host_addr    = '0;
  logic [31:0] host_wdata   = '0;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        test_mode    = 1'b1;
  logic        scan_en      = 1'b1;
  logic [7:0]  scan_in      = '0;
  logic [7:0]  scan_out;

  `HAVEL_TRK_TOP dut (.*);

  // CHAIN LENGTHS
  // Each chain's flop count, as the stitching reported it
  int length [CHAINS];
  int longest = 0;
  int errors  = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("ERROR: no valid length for chain %0d", chain);
        errors++;
        length[chain] = 1;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // PATTERNS
  // A 31-bit LFSR per chain, each from its own start, so no two chains or
  // nearby offsets carry the same bits.
  bit pattern [CHAINS][MAX_LENGTH + CHECKED];

  initial begin
    logic [30:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h1234567 + 31'(chain) * 31'h2F1D3;
      for (int index = 0; index < MAX_LENGTH + CHECKED; index++) begin
        pattern[chain][index] = state[0];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  end

  // SHIFT
  // All four clocks rise at the start of a period and fall at its middle.
  // scan_in changes 10 ns after the falling edge, so a chain that starts
  // with falling-edge flops takes each bit one period later, just as a chain
  // of rising-edge flops does, and a bit leaves every chain after exactly
  // its length in periods. scan_out is read 15 ns after the rising edge.
  task automatic set_clocks(input logic level);
    clk_core   = level;
    clk_lane_i = level;
    clk_lane_q = level;
    clk_host   = level;
  endtask

  int compared [CHAINS];
  int first_bad [CHAINS];

  initial begin
    logic value;
    #1;
    foreach (first_bad[chain]) begin
      first_bad[chain] = -1;
      compared[chain] = 0;
    end
    for (int period = 0; period < longest + CHECKED; period++) begin
      set_clocks(1'b1);
      #15.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (period >= length[chain] && period < length[chain] + CHECKED) begin
          value = scan_out[chain];
          compared[chain]++;
          if (value !== 1'(pattern[chain][period - length[chain]])) begin
            errors++;
            if (first_bad[chain] < 0)
              first_bad[chain] = period - length[chain];
          end
        end
      end
      #5.0;
      set_clocks(1'b0);
      #10.0;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][period];
      #10.0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_bad[chain] >= 0)
        $display("chain %0d: %0d flops, bit %0d of the pattern comes out wrong", chain, length[chain], first_bad[chain]);
      else
        $display("chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain], compared[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
