// Unit bench of the tracker against the model's loop updates.
module tb_tracker #(
  parameter int TAPS = 32
);

  localparam int STEP_THETA  = 27;
  localparam int STEP_UPDATE = 28;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               snap_valid = 1'b0;
  logic [TAPS*32-1:0] snap_taps = '0;
  logic [7:0]         snap_index = '0;
  logic [4:0]         prompt = 5'd8;
  logic [11:0]        gain = 12'hF41;
  logic [23:0]        ppm_init = '0;
  logic [15:0]        lock_min = 16'd256;
  logic               sts_accept = 1'b0;
  logic               lane_event = 1'b0;
  logic [23:0]        loop_ppm;
  logic [15:0]        loop_dtheta;
  logic               loop_dtheta_en;
  logic               trk_valid;
  logic [15:0]        trk_ppm;
  logic               trk_lock;
  logic               lock_lost_set;
  logic               phase_we;
  logic [7:0]         phase_addr;
  logic [15:0]        phase_wdata;

  always #5 clk = ~clk;

  trk_tracker #(.TAPS(TAPS)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .snap_valid     (snap_valid),
    .snap_taps      (snap_taps),
    .snap_index     (snap_index),
    .snap_last      (1'b0),
    .prompt         (prompt),
    .k_theta        (gain[3:0]),
    .k_freq         (gain[7:4]),
    .k_time         (gain[11:8]),
    .ppm_init       (ppm_init),
    .lock_min       (lock_min),
    .sts_accept     (sts_accept),
    .lane_event     (lane_event),
    .loop_ppm       (loop_ppm),
    .loop_dtheta    (loop_dtheta),
    .loop_dtheta_en (loop_dtheta_en),
    .trk_valid      (trk_valid),
    .trk_ppm        (trk_ppm),
    .trk_lock       (trk_lock),
    .lock_lost_set  (lock_lost_set),
    .phase_we       (phase_we),
    .phase_addr     (phase_addr),
    .phase_wdata    (phase_wdata)
  );

  int errors = 0;
  int updates = 0;
  int losses = 0;

  // The register block takes the set at the edge that ends its cycle
  logic lost_seen = 1'b0;

  always @(posedge clk)
    lost_seen <= lock_lost_set;

  task automatic fail(input string what, input int record, input int step, input logic [31:0] got,
                      input logic [31:0] expected);
    errors++;
    if (errors <= 20)
      $display("MISMATCH record %0d step %0d %s: got %0h, expected %0h", record, step, what, got, expected);
  endtask

  // Inputs change just after an edge, outputs are read there too.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // IDLE CYCLE CHECKS
  task automatic check_quiet(input int record, input int step, input logic [23:0] ppm);
    if (trk_valid)
      fail("trk_valid outside an update", record, step, 1, 0);
    if (loop_dtheta_en)
      fail("loop_dtheta_en outside an update", record, step, 1, 0);
    if (phase_we)
      fail("phase_we outside an update", record, step, 1, 0);
    if (lost_seen)
      fail("lock_lost_set outside an update", record, step, 1, 0);
    if (loop_ppm !== ppm)
      fail("loop_ppm held", record, step, 32'(loop_ppm), 32'(ppm));
  endtask

  initial begin
    string        path;
    string        kind;
    int           file;
    int           records;
    int           gap;
    logic [23:0]  ppm;
    logic [7:0]   index;
    logic [7:0]   prompt_value;
    logic [11:0]  gain_value;
    logic [15:0]  lock_min_value;
    logic [7:0]   lane_at;
    logic [7:0]   accept_at;
    logic [15:0]  phi;
    logic [15:0]  dtheta;
    logic [23:0]  ppm_next;
    int           lock;
    int           lost;
    logic [23:0]  ppm_after;
    logic [1023:0] taps;
    int           writes;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    if ($fscanf(file, "%d\n", records) != 1)
      $fatal(1, "unreadable record count");

    // RESET
    repeat (3) next_cycle();
    rst_n = 1'b1;
    ppm = '0;
    next_cycle();

    for (int record = 0; record < records; record++) begin
      if ($fscanf(file, "%s %d", kind, gap) != 2)
        $fatal(1, "unreadable record %0d", record);

      // STS ACCEPT
      if (kind == "A") begin
        if ($fscanf(file, "%h\n", ppm_init) != 1)
          $fatal(1, "unreadable accept record %0d", record);
        for (int step = 0; step < gap; step++) begin
          check_quiet(record, step, ppm);
          next_cycle();
        end
        sts_accept = 1'b1;
        next_cycle();
        sts_accept = 1'b0;
        ppm = ppm_init;
        if (loop_ppm !== ppm)
          fail("loop_ppm after accept", record, 0, 32'(loop_ppm), 32'(ppm));
        if (trk_lock)
          fail("trk_lock after accept", record, 0, 1, 0);
        if (lost_seen)
          fail("lock_lost_set at accept", record, 0, 1, 0);
        ppm_init = $urandom();
        continue;
      end

      // SNAPSHOT
      if ($fscanf(file, "%h %h %h %h %h %h %h %h %h %d %d %h\n", index, prompt_value, gain_value,
                  lock_min_value, lane_at, accept_at, phi, dtheta, ppm_next, lock, lost, taps) != 12)
        $fatal(1, "unreadable snapshot record %0d", record);
      if (accept_at != 8'hFF && int'(accept_at) < STEP_THETA)
        $fatal(1, "record %0d: accept before the update cycle", record);
      prompt = prompt_value[4:0];
      gain = gain_value;
      lock_min = lock_min_value;
      snap_taps = taps;
      snap_index = index;
      snap_valid = 1'b1;
      writes = 0;
      ppm_after = ppm_next;
      for (int step = 0; step < gap; step++) begin
        lane_event = (lane_at != 8'hFF) && (step == int'(lane_at));
        sts_accept = (accept_at != 8'hFF) && (step == int'(accept_at));
        if (sts_accept)
          ppm_after = ppm_init;
        if (step == 1)
          snap_valid = 1'b0;
        if (step == 3) begin
          snap_taps = {32{$urandom()}};
          snap_index = 8'($urandom());
        end

        // PHASE WRITE
        if (phase_we) begin
          writes++;
          if (step >= STEP_UPDATE)
            fail("phase write too late", record, step, 32'(step), STEP_UPDATE - 1);
          if (phase_addr !== index)
            fail("phase_addr", record, step, 32'(phase_addr), 32'(index));
          if (phase_wdata !== phi)
            fail("phase_wdata", record, step, 32'(phase_wdata), 32'(phi));
        end

        // ROTATOR STEP
        if (loop_dtheta_en !== (step == STEP_THETA))
          fail("loop_dtheta_en timing", record, step, 32'(loop_dtheta_en), 32'(step == STEP_THETA));
        if (step == STEP_THETA && loop_dtheta !== dtheta)
          fail("loop_dtheta", record, step, 32'(loop_dtheta), 32'(dtheta));

        // UPDATE
        // An accept in the update cycle drops the update
        if (trk_valid !== (step == STEP_UPDATE && accept_at != 8'(STEP_THETA)))
          fail("trk_valid timing", record, step, 32'(trk_valid),
               32'(step == STEP_UPDATE && accept_at != 8'(STEP_THETA)));
        if (step == STEP_UPDATE && trk_valid) begin
          updates++;
          if (trk_ppm !== ppm_next[23:8])
            fail("trk_ppm", record, step, 32'(trk_ppm), 32'(ppm_next[23:8]));
        end
        if (step == STEP_UPDATE && trk_lock !== 1'(lock))
          fail("trk_lock", record, step, 32'(trk_lock), 32'(lock));
        if (accept_at != 8'hFF && step > int'(accept_at) && trk_lock)
          fail("trk_lock after accept", record, step, 1, 0);

        // LOCK LOST
        if (lost_seen !== (step == STEP_UPDATE && lost != 0))
          fail("lock_lost_set", record, step, 32'(lost_seen), 32'(step == STEP_UPDATE && lost != 0));
        if (step == STEP_UPDATE && lost_seen)
          losses++;

        if (accept_at != 8'hFF && step > int'(accept_at)) begin
          if (loop_ppm !== ppm_after)
            fail("loop_ppm after accept", record, step, 32'(loop_ppm), 32'(ppm_after));
        end else if (loop_ppm !== ((step < STEP_UPDATE) ? ppm : ppm_next))
          fail("loop_ppm", record, step, 32'(loop_ppm), 32'((step < STEP_UPDATE) ? ppm : ppm_next));
        next_cycle();
      end
      lane_event = 1'b0;
      sts_accept = 1'b0;
      if (accept_at != 8'hFF)
        ppm_init = $urandom();
      if (writes != 1)
        fail("phase writes per update", record, 0, 32'(writes), 1);
      ppm = ppm_after;
    end
    $fclose(file);

    $display("tracker at %0d taps: %0d updates checked, %0d lock losses, %0d mismatches", TAPS, updates, losses,
             errors);
    if (updates == 0)
      $fatal(1, "no update was checked");
    if (losses == 0)
      $fatal(1, "no lock loss was checked");
    if (errors != 0)
      $fatal(1, "tracker differs from the model");
    $finish;
  end

endmodule
