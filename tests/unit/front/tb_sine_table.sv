// Bench that compares every index of the sine table with the model's values.
module tb_sine_table;

  logic [9:0]        index;
  logic signed [7:0] sine;
  logic signed [7:0] cosine;

  trk_sine_table dut (.*);

  initial begin
    string path;
    int    file;
    int    count;
    int    errors;
    logic [31:0] index_value, sine_expected, cosine_expected;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    count = 0;
    errors = 0;
    while ($fscanf(file, "%h %h %h", index_value, sine_expected, cosine_expected) == 3) begin
      index = index_value[9:0];
      #1;
      if (sine !== sine_expected[7:0] || cosine !== cosine_expected[7:0]) begin
        errors++;
        if (errors < 10)
          $display("index %0d: %0d %0d, expected %0d %0d", index, sine, cosine,
                   $signed(sine_expected[7:0]), $signed(cosine_expected[7:0]));
      end
      count++;
    end

    if (count != 1024)
      $fatal(1, "read %0d of 1024 vectors from %s", count, path);
    $display("sine_table: %0d indices, %0d mismatches", count, errors);
    if (errors != 0)
      $fatal(1, "sine_table FAILED");
    $finish;
  end

endmodule
