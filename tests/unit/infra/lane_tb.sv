// Unit bench of the lane receiver: word numbering, pointer crossing and resets.
module lane_tb;
  import havel_trk_pkg::*;

  // CLOCKS
  logic clk_lane = 1'b0;
  logic clk_core = 1'b0;

  // The core runs 0.1% fast against the lane, so every phase is crossed
  always #4.0064 clk_lane = !clk_lane;
  always #4.0024 clk_core = !clk_core;

  // DUT
  logic        rst_lane_n = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        test_mode = 1'b0;
  logic [23:0] lane_data = '0;
  logic [3:0]  rd_addr_a = '0;
  logic [3:0]  rd_addr_b = '0;
  logic [23:0] rd_data_a;
  logic [23:0] rd_data_b;
  logic [15:0] wr_ptr;
  logic        lane_in_reset;

  trk_lane dut (
    .clk_lane      (clk_lane),
    .rst_lane_n    (rst_lane_n),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .lane_data     (lane_data),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rd_addr_a     (rd_addr_a),
    .rd_addr_b     (rd_addr_b),
    .rd_data_a     (rd_data_a),
    .rd_data_b     (rd_data_b),
    .wr_ptr        (wr_ptr),
    .lane_in_reset (lane_in_reset)
  );

  // ADC: a new word on every falling edge
  int unsigned sample_count = 0;

  always @(negedge clk_lane) begin
    sample_count <= sample_count + 1;
    lane_data    <= 24'((sample_count * 32'd40503) ^ 32'h5A5A5A);
  end

  // EXPECTED WORDS
  // Word 0 is the word at the pins at the third rising edge after the release,
  // or at the first one when test_mode bypasses the synchronizer.
  logic [23:0] expected [65536];
  int          edges_since_release = -1;
  int          words_written = 0;
  int          first_edge;

  assign first_edge = test_mode ? 1 : 3;

  always @(negedge rst_lane_n) begin
    edges_since_release = -1;
    words_written = 0;
  end

  always @(posedge rst_lane_n) begin
    edges_since_release = 0;
  end

  always @(posedge clk_lane) begin
    if (rst_lane_n && edges_since_release >= 0) begin
      edges_since_release = edges_since_release + 1;
      if (edges_since_release >= first_edge) begin
        expected[16'(edges_since_release - first_edge)] = lane_data;
      end
      // The word taken at an edge is in the FIFO after the next one
      if (edges_since_release >= first_edge + 1) begin
        words_written = edges_since_release - first_edge;
      end
    end
  end

  // CORE-SIDE CHECKS
  int          errors = 0;
  int          checks = 0;
  logic [15:0] last_ptr = '0;
  int          in_reset_cycles = 0;
  int          running_cycles = 0;
  logic [15:0] lag;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t: %s", $time, what);
  endtask

  always @(negedge clk_core) begin
    if (rst_core_n) begin
      // A pointer that moves back or jumps must come with the lane reset seen
      if (16'(wr_ptr - last_ptr) > 2) begin
        if (!lane_in_reset) begin
          fail($sformatf("wr_ptr moved %0d -> %0d without lane_in_reset", last_ptr, wr_ptr));
        end
      end

      if (rst_lane_n && !lane_in_reset) begin
        running_cycles++;
        // The seen pointer never runs ahead of the writes and lags at most four
        lag = 16'(words_written) - wr_ptr;
        if (lag > 16'h8000) begin
          fail($sformatf("wr_ptr %0d ahead of %0d words written", wr_ptr, words_written));
        end else if (running_cycles > 8 && lag > 4) begin
          fail($sformatf("wr_ptr %0d lags %0d words written", wr_ptr, words_written));
        end
        // Every word below the seen pointer reads back, up to twelve behind
        if (words_written >= 16) begin
          for (int back = 1; back <= 12; back++) begin
            rd_addr_a = 4'(wr_ptr - 16'(back));
            rd_addr_b = 4'(wr_ptr - 16'(back) + 16'd1);
            #0.01;
            checks++;
            if (rd_data_a !== expected[wr_ptr - 16'(back)]) begin
              fail($sformatf("word %0d read %h, expected %h", wr_ptr - 16'(back), rd_data_a,
                             expected[wr_ptr - 16'(back)]));
            end
            if (back > 1 && rd_data_b !== expected[wr_ptr - 16'(back) + 16'd1]) begin
              fail($sformatf("port b word %0d read %h", wr_ptr - 16'(back) + 16'd1, rd_data_b));
            end
          end
        end
      end else begin
        running_cycles = 0;
      end

      // The lane reset is seen within three core cycles
      if (!rst_lane_n) begin
        in_reset_cycles++;
        if (in_reset_cycles > 3 && !lane_in_reset) begin
          fail("lane reset not seen in the core");
        end
        if (in_reset_cycles > 5 && wr_ptr != 0) begin
          fail("wr_ptr not cleared by the lane reset");
        end
      end else begin
        in_reset_cycles = 0;
      end
    end else begin
      if (wr_ptr != 0 || !lane_in_reset) begin
        fail("core reset must show pointer 0 and the lane in reset");
      end
    end
    last_ptr = wr_ptr;
  end

  // SEQUENCE
  task automatic lane_reset(input real low_ns, input real offset_ns);
    #(offset_ns);
    rst_lane_n = 1'b0;
    #(low_ns);
    rst_lane_n = 1'b1;
  endtask

  initial begin
    #37.3;
    rst_core_n = 1'b1;
    #50.1;
    rst_lane_n = 1'b1;
    #2000;

    // Lane resets at several phases, each followed by traffic
    for (int pass = 0; pass < 8; pass++) begin
      lane_reset(40.0 + pass * 7.3, 1.1 * pass);
      #(900 + pass * 113);
    end

    // Core reset alone in mid-traffic
    #13.7;
    rst_core_n = 1'b0;
    #60;
    rst_core_n = 1'b1;
    #1500;

    // Pointer wrap past 65,535 words
    #530000;

    // Test mode: every clear follows its pin
    test_mode = 1'b1;
    lane_reset(30.0, 3.3);
    #1500;
    test_mode = 1'b0;
    lane_reset(30.0, 5.1);
    #1500;

    if (checks < 10000) begin
      fail($sformatf("only %0d reads checked", checks));
    end
    if (errors == 0) begin
      $display("lane: %0d reads checked", checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
