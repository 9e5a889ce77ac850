// Unit bench of the CORDIC against the model's prompt phase.
module tb_cordic;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               load = 1'b0;
  logic signed [15:0] in_i = '0;
  logic signed [15:0] in_q = '0;
  logic        [15:0] phase;

  always #5 clk = ~clk;

  trk_cordic dut (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (load),
    .in_i  (in_i),
    .in_q  (in_q),
    .phase (phase)
  );

  initial begin
    string       path;
    int          file;
    int          count;
    int          errors;
    logic [15:0] expected;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    if ($fscanf(file, "%d\n", count) != 1)
      $fatal(1, "unreadable vector count");

    repeat (2) @(posedge clk);
    #1 rst_n = 1'b1;
    errors = 0;

    for (int vector = 0; vector < count; vector++) begin
      if ($fscanf(file, "%h %h %h\n", in_i, in_q, expected) != 3)
        $fatal(1, "unreadable vector %0d", vector);
      load = 1'b1;
      @(posedge clk);
      #1 load = 1'b0;
      in_i = 16'($urandom());
      in_q = 16'($urandom());
      repeat (14) @(posedge clk);
      #1;
      if (phase !== expected) begin
        errors++;
        if (errors <= 20)
          $display("MISMATCH vector %0d: phase %0h, expected %0h", vector, phase, expected);
      end

      // Phase must hold once the iterations are done.
      @(posedge clk);
      #1;
      if (phase !== expected) begin
        errors++;
        $display("MISMATCH vector %0d: phase moved after the last iteration", vector);
      end
    end
    $fclose(file);

    $display("cordic: %0d vectors checked, %0d mismatches", count, errors);
    if (count == 0)
      $fatal(1, "no vector was checked");
    if (errors != 0)
      $fatal(1, "CORDIC differs from the model");
    $finish;
  end

endmodule
