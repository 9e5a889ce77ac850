// Bench that drives the resampler from a vector file and checks it cycle by cycle.
module tb_resampler;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] feed_i0 = '0;
  logic [23:0] feed_i1 = '0;
  logic [23:0] feed_q0 = '0;
  logic [23:0] feed_q1 = '0;
  logic [15:0] feed_index = '0;
  logic [1:0]  pop;
  logic        sts_run = 1'b0;
  logic [23:0] rate = '0;
  logic [31:0] out_i;
  logic [31:0] out_q;
  logic [15:0] chip0_word;

  trk_resampler dut (.*);

  always #4 clk = ~clk;

  initial begin
    string path;
    int    file;
    int    cycle;
    int    errors;
    int    checked;
    logic [31:0] run_value, rate_value, i0, i1, q0, q1, index, pop_expected, check, i_expected, q_expected, chip0_expected;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    cycle = 0;
    errors = 0;
    checked = 0;
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h", run_value, rate_value, i0, i1, q0, q1, index,
                   pop_expected, check, i_expected, q_expected, chip0_expected) == 12) begin
      sts_run = run_value[0];
      rate = rate_value[23:0];
      feed_i0 = i0[23:0];
      feed_i1 = i1[23:0];
      feed_q0 = q0[23:0];
      feed_q1 = q1[23:0];
      feed_index = index[15:0];
      #1;
      if (pop !== pop_expected[1:0]) begin
        errors++;
        if (errors < 10)
          $display("cycle %0d: pop %0d, expected %0d", cycle, pop, pop_expected);
      end
      if (chip0_word !== chip0_expected[15:0]) begin
        errors++;
        if (errors < 10)
          $display("cycle %0d: chip0_word %h, expected %h", cycle, chip0_word, chip0_expected);
      end
      if (check[0]) begin
        checked++;
        if (out_i !== i_expected || out_q !== q_expected) begin
          errors++;
          if (errors < 10)
            $display("cycle %0d: out %h %h, expected %h %h", cycle, out_i, out_q, i_expected, q_expected);
        end
      end
      cycle++;
      @(negedge clk);
    end

    if (cycle == 0 || checked == 0)
      $fatal(1, "no vectors read from %s", path);
    $display("resampler: %0d cycles, %0d outputs checked, %0d mismatches", cycle, checked, errors);
    if (errors != 0)
      $fatal(1, "resampler FAILED");
    $finish;
  end

endmodule
