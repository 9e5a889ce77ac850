// Self-checking bench of the read controller against two modelled lane FIFOs.
module tb_lane_reader;

  import havel_trk_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] i_wr_ptr;
  logic [15:0] q_wr_ptr;
  logic        i_in_reset;
  logic        q_in_reset;
  logic [3:0]  i_rd_addr_a;
  logic [3:0]  i_rd_addr_b;
  logic [23:0] i_rd_data_a;
  logic [23:0] i_rd_data_b;
  logic [3:0]  q_rd_addr_a;
  logic [3:0]  q_rd_addr_b;
  logic [23:0] q_rd_data_a;
  logic [23:0] q_rd_data_b;
  logic        sts_run = 1'b0;
  logic [1:0]  pop = 2'd1;
  logic [1:0]  q_offset = 2'b00;
  logic        capture_req = 1'b0;
  logic [23:0] capture_i_word;
  logic [23:0] capture_q_word;
  logic [23:0] feed_i0;
  logic [23:0] feed_i1;
  logic [23:0] feed_q0;
  logic [23:0] feed_q1;
  logic [15:0] feed_index;
  logic [4:0]  level_i;
  logic [4:0]  level_q;
  logic        fifo_err_set;

  trk_lane_reader dut (.*);

  always #4 clk = ~clk;

  // LANE MODELS
  // Each lane writes one word a cycle while running. Its pointer reaches the
  // core three cycles later and its reset two, as in the lane receiver.
  function automatic logic [23:0] i_word(logic [15:0] index);
    return {8'h11, index};
  endfunction

  function automatic logic [23:0] q_word(logic [15:0] index);
    return {8'h22, index};
  endfunction

  logic        i_running = 1'b1;
  logic        q_running = 1'b1;
  logic [15:0] i_count = 16'd1000;
  logic [15:0] q_count = 16'd1003;
  logic [23:0] i_storage [16];
  logic [23:0] q_storage [16];
  logic [15:0] i_pointer_stage [3];
  logic [15:0] q_pointer_stage [3];
  logic [1:0]  i_reset_stage;
  logic [1:0]  q_reset_stage;

  always @(posedge clk) begin
    if (i_running) begin
      i_storage[i_count[3:0]] <= i_word(i_count);
      i_count <= i_count + 16'd1;
    end else begin
      i_count <= 16'd0;
    end
    if (q_running) begin
      q_storage[q_count[3:0]] <= q_word(q_count);
      q_count <= q_count + 16'd1;
    end else begin
      q_count <= 16'd0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_pointer_stage <= '{default: 16'd0};
      q_pointer_stage <= '{default: 16'd0};
      i_reset_stage <= 2'b11;
      q_reset_stage <= 2'b11;
    end else begin
      i_pointer_stage <= '{i_count, i_pointer_stage[0], i_pointer_stage[1]};
      q_pointer_stage <= '{q_count, q_pointer_stage[0], q_pointer_stage[1]};
      i_reset_stage <= {i_reset_stage[0], !i_running};
      q_reset_stage <= {q_reset_stage[0], !q_running};
    end
  end

  assign i_wr_ptr = i_pointer_stage[2];
  assign q_wr_ptr = q_pointer_stage[2];
  assign i_in_reset = i_reset_stage[1];
  assign q_in_reset = q_reset_stage[1];
  assign i_rd_data_a = i_storage[i_rd_addr_a];
  assign i_rd_data_b = i_storage[i_rd_addr_b];
  assign q_rd_data_a = q_storage[q_rd_addr_a];
  assign q_rd_data_b = q_storage[q_rd_addr_b];

  // CHECKS
  int errors = 0;
  int error_pulses = 0;
  bit pairing_checked = 1'b0;

  task automatic fail(string text);
    errors++;
    if (errors < 12)
      $display("%0t: %s", $time, text);
  endtask

  function automatic int offset_words();
    case (q_offset)
      2'b01: return 1;
      2'b11: return -1;
      default: return 0;
    endcase
  endfunction

  // The feed must be the I stream from feed_index on and the Q words paired
  // with it. delta is the Q lane index read in lockstep with I word 0.
  task automatic check_feed();
    logic [15:0] delta;
    logic [15:0] q_index;

    delta = q_count - i_count;
    q_index = feed_index + delta + 16'(offset_words());
    if (feed_i0 !== i_word(feed_index) || feed_i1 !== i_word(feed_index + 16'd1))
      fail($sformatf("I feed %h %h at index %0d", feed_i0, feed_i1, feed_index));
    if (feed_q0 !== q_word(q_index) || feed_q1 !== q_word(q_index + 16'd1))
      fail($sformatf("Q feed %h %h, expected Q words %0d and %0d", feed_q0, feed_q1, q_index, q_index + 16'd1));
    pairing_checked = 1'b1;
  endtask

  always @(negedge clk) begin
    if (rst_n && fifo_err_set)
      error_pulses++;
  end

  // Runs n cycles; checks the feed in each when check is set and no error
  // pulse is allowed when quiet is set.
  task automatic run(int cycles, bit check, bit quiet);
    logic [15:0] index_before;
    int          pulses_before;

    pulses_before = error_pulses;
    repeat (cycles) begin
      #1;
      if (check)
        check_feed();
      index_before = feed_index;
      @(negedge clk);
      if (check && sts_run && feed_index !== index_before + 16'(pop))
        fail($sformatf("feed_index %0d after %0d and pop %0d", feed_index, index_before, pop));
    end
    if (quiet && error_pulses != pulses_before)
      fail($sformatf("%0d unexpected FIFO error pulses", error_pulses - pulses_before));
  endtask

  task automatic expect_centred();
    if (level_i !== 5'(FIFO_CENTRE))
      fail($sformatf("I level %0d, expected %0d", level_i, FIFO_CENTRE));
    if (level_q < 5'(FIFO_CENTRE - 1) || level_q > 5'(FIFO_CENTRE + 1))
      fail($sformatf("Q level %0d far from I's", level_q));
  endtask

  // SEQUENCE
  initial begin
    int pulses;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Out of core reset: ramp to the centre with no error
    run(100, 1'b0, 1'b1);
    expect_centred();
    run(50, 1'b1, 1'b1);
    expect_centred();

    // Every Q offset, 2 acting as 0
    for (int code = 0; code < 4; code++) begin
      q_offset = 2'(code);
      run(10, 1'b1, 1'b1);
    end
    q_offset = 2'b11;
    run(5, 1'b1, 1'b1);

    // Capture takes the I head word and its paired Q word
    #1;
    capture_req = 1'b1;
    begin
      logic [23:0] i_expected;
      logic [23:0] q_expected;

      i_expected = feed_i1;
      q_expected = feed_q1;
      @(negedge clk);
      capture_req = 1'b0;
      if (capture_i_word !== i_expected || capture_q_word !== q_expected)
        fail($sformatf("capture %h %h, expected %h %h", capture_i_word, capture_q_word, i_expected, q_expected));
      if (capture_i_word !== i_word(feed_index))
        fail("captured I word is not the head word");
    end
    q_offset = 2'b00;
    run(5, 1'b1, 1'b1);

    // An STS pops 0 to 2 words a cycle, with a drift that stays in range
    sts_run = 1'b1;
    for (int cycle = 0; cycle < 400; cycle++) begin
      pop = (cycle % 97 == 13) ? 2'd2 : (cycle % 89 == 40) ? 2'd0 : 2'd1;
      run(1, 1'b1, 1'b1);
    end
    pop = 2'd1;
    run(3, 1'b1, 1'b1);

    // Draining reads past the write pointer: zeros and the FIFO error
    pulses = error_pulses;
    pop = 2'd2;
    repeat (12) begin
      #1;
      if (level_i == 5'd0 && feed_i1 !== 24'd0)
        fail("empty I FIFO does not read as zeros");
      @(negedge clk);
    end
    if (error_pulses == pulses)
      fail("no FIFO error on reads from an empty FIFO");

    // Back to idle: the level returns to the centre without more errors
    sts_run = 1'b0;
    pop = 2'd1;
    run(3, 1'b0, 1'b0);
    run(150, 1'b0, 1'b1);
    expect_centred();
    run(10, 1'b1, 1'b1);

    // Centring from above: three cycles without pops leave the level at 9
    sts_run = 1'b1;
    pop = 2'd0;
    run(3, 1'b0, 1'b1);
    sts_run = 1'b0;
    pop = 2'd1;
    if (level_i <= 5'(FIFO_CENTRE))
      fail($sformatf("level %0d did not rise", level_i));
    run(60, 1'b0, 1'b1);
    expect_centred();
    run(10, 1'b1, 1'b1);

    // Overflow: both read pointers move the I level back to the centre, and
    // the error is set once. Two words arrive in the cycles after it.
    sts_run = 1'b1;
    pop = 2'd0;
    pulses = error_pulses;
    run(9, 1'b0, 1'b0);
    if (error_pulses == pulses)
      fail("no FIFO error on overflow");
    if (level_i < 5'(FIFO_CENTRE) || level_i > 5'(FIFO_CENTRE) + 5'd3)
      fail($sformatf("level %0d after an overflow", level_i));
    sts_run = 1'b0;
    pop = 2'd1;
    run(150, 1'b0, 1'b1);
    expect_centred();
    run(10, 1'b1, 1'b1);

    // A reset of each lane alone flushes both FIFOs without a FIFO error
    i_running = 1'b0;
    run(20, 1'b0, 1'b1);
    i_running = 1'b1;
    run(200, 1'b0, 1'b1);
    expect_centred();
    run(20, 1'b1, 1'b1);
    q_running = 1'b0;
    run(20, 1'b0, 1'b1);
    q_running = 1'b1;
    run(200, 1'b0, 1'b1);
    expect_centred();
    for (int code = 0; code < 4; code++) begin
      q_offset = 2'(code);
      run(10, 1'b1, 1'b1);
    end

    // Capture from empty FIFOs: zeros and the error
    i_running = 1'b0;
    q_running = 1'b0;
    run(10, 1'b0, 1'b1);
    pulses = error_pulses;
    capture_req = 1'b1;
    @(negedge clk);
    capture_req = 1'b0;
    @(negedge clk);
    if (capture_i_word !== 24'd0 || capture_q_word !== 24'd0)
      fail("capture from empty FIFOs is not zero");
    if (error_pulses == pulses)
      fail("no FIFO error on a capture from empty FIFOs");

    if (!pairing_checked)
      fail("feed never checked");
    $display("lane_reader: %0d mismatches", errors);
    if (errors != 0)
      $fatal(1, "lane_reader FAILED");
    $finish;
  end

endmodule
