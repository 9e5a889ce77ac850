// Unit bench of the combiner against the model's CIR, with behavioural memories.
module tb_combiner #(
  parameter int TAPS = 32
);

  localparam int MACROS = TAPS / 4;
  localparam int PAIRS  = TAPS / 2;
  localparam int PIPELINE_ALLOWANCE = 8;  // last read to last word, with cir_ready high

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [8:0]  count = '0;
  logic        snap_rd_en;
  logic [2:0]  snap_rd_macro;
  logic [8:0]  snap_rd_addr;
  logic [63:0] snap_rd_data = '0;
  logic        phase_rd_en;
  logic [7:0]  phase_rd_addr;
  logic [15:0] phase_rd_data = '0;
  logic        cir_valid;
  logic [63:0] cir_data;
  logic        cir_last;
  logic        cir_ready = 1'b0;
  logic        done;

  always #5 clk = ~clk;

  trk_combiner #(.TAPS(TAPS)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .count         (count),
    .snap_rd_en    (snap_rd_en),
    .snap_rd_macro (snap_rd_macro),
    .snap_rd_addr  (snap_rd_addr),
    .snap_rd_data  (snap_rd_data),
    .phase_rd_en   (phase_rd_en),
    .phase_rd_addr (phase_rd_addr),
    .phase_rd_data (phase_rd_data),
    .cir_valid     (cir_valid),
    .cir_data      (cir_data),
    .cir_last      (cir_last),
    .cir_ready     (cir_ready),
    .done          (done)
  );

  // MEMORIES
  // A request in cycle t gives data in t + 2, as the wrappers do. Between
  // reads the data lines carry noise, which the combiner must ignore.
  logic [63:0] snapshot_words [MACROS][512];
  logic [15:0] phase_words [256];
  logic        snap_pending = 1'b0;
  logic        phase_pending = 1'b0;
  logic [2:0]  snap_macro_pending;
  logic [8:0]  snap_addr_pending;
  logic [7:0]  phase_addr_pending;

  always @(posedge clk) begin
    snap_pending       <= snap_rd_en;
    snap_macro_pending <= snap_rd_macro;
    snap_addr_pending  <= snap_rd_addr;
    phase_pending      <= phase_rd_en;
    phase_addr_pending <= phase_rd_addr;
    snap_rd_data  <= snap_pending ? snapshot_words[snap_macro_pending][snap_addr_pending] : {$urandom(), $urandom()};
    phase_rd_data <= phase_pending ? phase_words[phase_addr_pending] : 16'($urandom());
  end

  int errors = 0;
  int checked = 0;

  task automatic fail(input string what, input int set, input int word);
    errors++;
    if (errors <= 20)
      $display("MISMATCH set %0d word %0d: %s", set, word, what);
  endtask

  initial begin
    string       path;
    int          file;
    int          sets;
    int          stall;
    int          snapshots;
    int          word;
    int          reads;
    int          cycle;
    int          first_read;
    int          last_read;
    int          last_word;
    int          dones;
    logic [15:0] phase;
    logic [63:0] low, high;
    logic [63:0] expected [TAPS];
    logic        held_valid;
    logic [63:0] held_data;
    logic        held_last;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    if ($fscanf(file, "%d\n", sets) != 1)
      $fatal(1, "unreadable set count");

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int set = 0; set < sets; set++) begin
      if ($fscanf(file, "%d %d\n", snapshots, stall) != 2)
        $fatal(1, "unreadable set %0d", set);
      for (int s = 0; s < snapshots; s++) begin
        if ($fscanf(file, "%h", phase) != 1)
          $fatal(1, "unreadable phase %0d of set %0d", s, set);
        phase_words[s] = phase;
        for (int m = 0; m < MACROS; m++) begin
          if ($fscanf(file, "%h %h", low, high) != 2)
            $fatal(1, "unreadable snapshot %0d of set %0d", s, set);
          snapshot_words[m][2*s]     = low;
          snapshot_words[m][2*s + 1] = high;
        end
      end
      for (int t = 0; t < TAPS; t++)
        if ($fscanf(file, "%h", expected[t]) != 1)
          $fatal(1, "unreadable CIR of set %0d", set);

      // START
      repeat (3) @(posedge clk);
      #1;
      start = 1'b1;
      count = 9'(snapshots);
      @(posedge clk);
      #1;
      start = 1'b0;
      count = 9'($urandom());

      // RUN
      word = 0;
      reads = 0;
      cycle = 0;
      first_read = -1;
      last_read = -1;
      last_word = -1;
      dones = 0;
      held_valid = 1'b0;
      held_data = '0;
      held_last = 1'b0;
      while (word < TAPS && cycle < 100000) begin
        case (stall)
          0:       cir_ready = 1'b1;
          1:       cir_ready = 1'($urandom());
          3:       cir_ready = cycle < 300 || cycle >= 1500;
          default: cir_ready = ($urandom() % 16) == 0;
        endcase
        #1;

        // READ PATTERN
        if (snap_rd_en !== phase_rd_en)
          fail("snapshot and phase reads apart", set, word);
        if (snap_rd_en) begin
          if (snap_rd_macro !== 3'((reads / snapshots) / 2)
              || snap_rd_addr !== 9'(2 * (reads % snapshots) + (reads / snapshots) % 2)
              || phase_rd_addr !== 8'(reads % snapshots))
            fail("read order", set, reads);
          if (first_read < 0)
            first_read = cycle;
          last_read = cycle;
          reads++;
        end

        // OUTPUT HANDSHAKE
        if (held_valid && (!cir_valid || cir_data !== held_data || cir_last !== held_last))
          fail("cir_ vanished or changed before it was taken", set, word);
        if (done !== (cir_valid && cir_ready && cir_last))
          fail("done", set, word);
        if (done)
          dones++;
        if (cir_valid && cir_ready) begin
          checked++;
          if (cir_data !== expected[word])
            fail($sformatf("cir_data %016h, expected %016h", cir_data, expected[word]), set, word);
          if (cir_last !== (word == TAPS - 1))
            fail("cir_last", set, word);
          word++;
          last_word = cycle;
        end
        held_valid = cir_valid && !cir_ready;
        held_data = cir_data;
        held_last = cir_last;
        @(posedge clk);
        #1;
        cycle++;
      end
      cir_ready = 1'b0;

      // AFTER THE LAST WORD
      repeat (10) begin
        if (cir_valid || snap_rd_en || phase_rd_en || done)
          fail("activity after the last word", set, word);
        @(posedge clk);
        #1;
      end
      if (word != TAPS)
        fail($sformatf("only %0d words came out", word), set, word);
      if (reads != snapshots * PAIRS)
        fail($sformatf("%0d reads, expected %0d", reads, snapshots * PAIRS), set, word);
      if (dones != 1)
        fail($sformatf("%0d done pulses", dones), set, word);

      // THROUGHPUT
      // With cir_ready high and pairs of seven reads or more, reads run
      // back to back from the first to the last.
      if (stall == 0 && snapshots >= 7) begin
        if (last_read - first_read != reads - 1)
          fail($sformatf("reads spread over %0d cycles", last_read - first_read + 1), set, word);
        if (last_word - last_read > PIPELINE_ALLOWANCE)
          fail($sformatf("last word %0d cycles after the last read", last_word - last_read), set, word);
      end
      $display("set %0d: %0d snapshots, stall mode %0d, first read in cycle %0d, last word in cycle %0d",
               set, snapshots, stall, first_read, last_word);
    end
    $fclose(file);

    $display("combiner at %0d taps: %0d words checked, %0d mismatches", TAPS, checked, errors);
    if (checked == 0)
      $fatal(1, "no word was checked");
    if (errors != 0)
      $fatal(1, "combiner differs from the model");
    $finish;
  end

endmodule
