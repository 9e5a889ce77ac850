// Bench that drives the rotator from a vector file and checks each STS cycle.
module tb_rotator;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] in_i = '0;
  logic [31:0] in_q = '0;
  logic        sts_run = 1'b0;
  logic [23:0] ppm = '0;
  logic [4:0]  nc = '0;
  logic [15:0] dtheta = '0;
  logic        dtheta_en = 1'b0;
  logic [35:0] out_i;
  logic [35:0] out_q;

  trk_rotator dut (.*);

  always #4 clk = ~clk;

  initial begin
    string path;
    int    file;
    int    cycle;
    int    errors;
    int    checked;
    logic [31:0] run_value, ppm_value, nc_value, dtheta_value, en_value, i_value, q_value, check;
    logic [35:0] i_expected, q_expected;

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
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h", run_value, ppm_value, nc_value, dtheta_value, en_value,
                   i_value, q_value, check, i_expected, q_expected) == 10) begin
      sts_run = run_value[0];
      ppm = ppm_value[23:0];
      nc = nc_value[4:0];
      dtheta = dtheta_value[15:0];
      dtheta_en = en_value[0];
      in_i = i_value;
      in_q = q_value;
      #1;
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
    $display("rotator: %0d cycles, %0d outputs checked, %0d mismatches", cycle, checked, errors);
    if (errors != 0)
      $fatal(1, "rotator FAILED");
    $finish;
  end

endmodule
