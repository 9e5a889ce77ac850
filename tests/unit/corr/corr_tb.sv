// Testbench of the correlator against the model's sub-block sums.
module corr_tb #(
  parameter int TAPS = 32
);

  localparam int GROUPS = TAPS / 4;
  localparam int ACCEPT = 10;               // cycle of sts_accept
  localparam int STS0   = ACCEPT - 1 + 32;  // core cycle of STS cycle 0
  localparam int MAX_CYCLES = 20000;
  localparam int MAX_BYTES  = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // STIMULUS
  int          cycles;
  int          pol_total_read;
  int          spacing_read;
  int          missing;
  int          release_cycle;
  logic [7:0]  pol_bytes [MAX_BYTES];
  logic        stim_en [MAX_CYCLES];
  logic        stim_first [MAX_CYCLES];
  logic        stim_last [MAX_CYCLES];
  logic [7:0]  stim_index [MAX_CYCLES];
  logic        stim_snap_last [MAX_CYCLES];
  logic [35:0] stim_i [MAX_CYCLES];
  logic [35:0] stim_q [MAX_CYCLES];
  int          out_file;
  int          end_cycle;

  initial begin
    string stim_path;
    string out_path;
    int    in_file;
    int    fields;
    int    value;
    if (!$value$plusargs("stim=%s", stim_path) || !$value$plusargs("out=%s", out_path)) begin
      $fatal(1, "FAIL +stim= and +out= are needed");
    end
    in_file = $fopen(stim_path, "r");
    if (in_file == 0) begin
      $fatal(1, "FAIL cannot open %s", stim_path);
    end
    fields = $fscanf(in_file, "%h %h %h %h %h", cycles, pol_total_read, spacing_read, missing, release_cycle);
    if (fields != 5 || cycles > MAX_CYCLES || pol_total_read > MAX_BYTES) begin
      $fatal(1, "FAIL bad header in %s", stim_path);
    end
    for (int j = 0; j < pol_total_read; j++) begin
      fields = $fscanf(in_file, "%h", value);
      if (fields != 1) begin
        $fatal(1, "FAIL short polarity list");
      end
      pol_bytes[j] = 8'(value);
    end
    for (int c = 0; c < cycles; c++) begin
      fields = $fscanf(in_file, "%h %h %h %h %h %h %h", stim_en[c], stim_first[c], stim_last[c],
                       stim_index[c], stim_snap_last[c], stim_i[c], stim_q[c]);
      if (fields != 7) begin
        $fatal(1, "FAIL short cycle list at %0d", c);
      end
    end
    $fclose(in_file);
    out_file = $fopen(out_path, "w");

    // last correlated STS cycle, as seen at the correlator
    end_cycle = 0;
    for (int c = 0; c < cycles; c++) begin
      if (stim_snap_last[c] && stim_last[c]) begin
        end_cycle = c + 6;
      end
    end
  end

  // DEVICE UNDER TEST
  logic [35:0]        in_i = '0;
  logic [35:0]        in_q = '0;
  logic               corr_en = 1'b0;
  logic               corr_seg_first = 1'b0;
  logic               corr_sb_last = 1'b0;
  logic [7:0]         corr_snap_index = '0;
  logic               corr_snap_last = 1'b0;
  logic               sts_accept = 1'b0;
  logic               sts_valid = 1'b0;
  logic [7:0]         sts_data = '0;
  logic               sts_ready;
  logic               underrun_set;
  logic               snap_valid;
  logic [TAPS*32-1:0] snap_taps;
  logic [7:0]         snap_index;
  logic               snap_last;
  logic               mem_we;
  logic [8:0]         mem_addr;
  logic [TAPS*16-1:0] mem_wdata;

  trk_correlator #(.TAPS(TAPS)) u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .in_i            (in_i),
    .in_q            (in_q),
    .corr_en         (corr_en),
    .corr_seg_first  (corr_seg_first),
    .corr_sb_last    (corr_sb_last),
    .corr_snap_index (corr_snap_index),
    .corr_snap_last  (corr_snap_last),
    .spacing         (3'(spacing_read)),
    .sts_accept      (sts_accept),
    .pol_total       (13'(pol_total_read)),
    .sts_valid       (sts_valid),
    .sts_data        (sts_data),
    .sts_ready       (sts_ready),
    .underrun_set    (underrun_set),
    .snap_valid      (snap_valid),
    .snap_taps       (snap_taps),
    .snap_index      (snap_index),
    .snap_last       (snap_last),
    .mem_we          (mem_we),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata)
  );

  // CYCLE COUNT
  int cycle = 0;
  int next_byte = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (sts_valid && sts_ready) begin
      next_byte <= next_byte + 1;
    end
  end

  // DRIVERS
  // Inputs change at the falling edge. STS cycle c is described in t(c) + 6.
  always @(negedge clk) begin
    int c;
    int rel;
    rst_n      <= cycle >= 3;
    sts_accept <= cycle == ACCEPT;
    rel = cycle - STS0;
    c   = rel - 6;
    if (c >= 0 && c < cycles) begin
      corr_en         <= stim_en[c];
      corr_seg_first  <= stim_first[c];
      corr_sb_last    <= stim_last[c];
      corr_snap_index <= stim_index[c];
      corr_snap_last  <= stim_snap_last[c];
      in_i            <= stim_i[c];
      in_q            <= stim_q[c];
    end else begin
      corr_en         <= 1'b0;
      corr_seg_first  <= 1'b0;
      corr_sb_last    <= 1'b0;
      corr_snap_index <= '0;
      corr_snap_last  <= 1'b0;
      in_i            <= '0;
      in_q            <= '0;
    end

    // MAC: one cycle in four without a byte, and the missing byte held back
    if (next_byte < pol_total_read && (cycle % 4) != 1 && !(next_byte == missing && rel < release_cycle)) begin
      sts_valid <= 1'b1;
      sts_data  <= pol_bytes[next_byte];
    end else begin
      sts_valid <= 1'b0;
      sts_data  <= 8'h00;
    end
  end

  // MONITOR
  always @(posedge clk) begin
    int rel;
    rel = cycle - STS0;
    if (snap_valid) begin
      $fwrite(out_file, "SNAP %0d %h %0d %h\n", rel, snap_index, snap_last, snap_taps);
    end
    if (mem_we) begin
      $fwrite(out_file, "WRITE %0d %h %h\n", rel, mem_addr, mem_wdata);
    end
    if (underrun_set) begin
      $fwrite(out_file, "UNDERRUN %0d\n", rel);
    end
    if (sts_ready && rel > end_cycle) begin
      $fwrite(out_file, "READY_AFTER_END %0d\n", rel);
    end
    if (rel == cycles + 20) begin
      $fwrite(out_file, "DONE\n");
      $fclose(out_file);
      $finish;
    end
  end

endmodule
