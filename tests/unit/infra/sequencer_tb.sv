// Unit bench of the STS sequencer: arming, start acceptance and the timeline.
module sequencer_tb;
  import havel_trk_pkg::*;

  // CLOCK AND DUT
  logic clk = 1'b0;

  always #4.0064 clk = !clk;

  logic        rst_n = 1'b0;
  logic        sts_start = 1'b0;
  logic        arm_req = 1'b0;
  logic        disarm_req = 1'b0;
  logic        lane_i_in_reset = 1'b1;
  logic        lane_q_in_reset = 1'b1;
  logic [4:0]  level_i = 5'd6;
  logic [4:0]  level_q = 5'd6;
  logic [14:0] cfg_sts = STS_CFG_RESET;
  logic        fifo_err_set = 1'b0;
  logic        underrun_set = 1'b0;
  logic        cir_done = 1'b0;
  logic        bad_unlocked = 1'b0;
  logic        lock_lost_set = 1'b0;
  logic        trk_lock = 1'b0;
  logic        armed;
  logic        sts_busy;
  logic        cir_busy;
  logic        cir_bad;
  logic        sts_accept;
  logic        sts_run;
  logic        corr_en;
  logic        corr_seg_first;
  logic        corr_sb_last;
  logic [7:0]  corr_snap_index;
  logic        corr_snap_last;
  logic [12:0] pol_total;
  logic        comb_start;
  logic [8:0]  comb_count;
  logic        lane_i_err_set;
  logic        lane_q_err_set;
  logic        arm_refused_set;
  logic        ignored_inc;
  logic        lane_event;

  trk_sequencer dut (.*);

  // COUNTERS OF EVENT PULSES
  int errors = 0;
  int cycle = 0;
  int ignored_count = 0;
  int refused_count = 0;
  int lane_i_err_count = 0;
  int lane_q_err_count = 0;
  int lane_event_count = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    ignored_count    <= ignored_count + int'(ignored_inc);
    refused_count    <= refused_count + int'(arm_refused_set);
    lane_i_err_count <= lane_i_err_count + int'(lane_i_err_set);
    lane_q_err_count <= lane_q_err_count + int'(lane_q_err_set);
    lane_event_count <= lane_event_count + int'(lane_event);
  end

  // DRIVE HELPERS
  // Inputs change just after an edge, so the edge that follows samples them
  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #0.5;
  endtask

  task automatic pulse_arm();
    arm_req = 1'b1;
    step();
    arm_req = 1'b0;
  endtask

  // The pin register takes sts_start at the next edge, which starts cycle t0
  task automatic start_sts(output int t0);
    sts_start = 1'b1;
    step();
    t0 = cycle;
    sts_start = 1'b0;
  endtask

  // REFERENCE TIMELINE
  int nseg;
  int nsb;
  int gap;
  int spacing;

  function automatic void decode(input logic [14:0] cfg);
    nseg    = int'(cfg[1:0]) + 1;
    nsb     = int'(cfg[7:2]) + 1;
    gap     = int'(cfg[11:8]);
    spacing = int'(cfg[14:12]);
    if (spacing < 2 || spacing > 6) begin
      spacing = 3;
    end
  endfunction

  function automatic int c_last();
    return 128 * ((nseg - 1) * (nsb + gap) + nsb) - 1;
  endfunction

  // Checks every output of one STS, cycle by cycle, until cir_busy would start
  task automatic check_sts(input int t0, input int done_delay, input bit expect_bad);
    int u_last;
    int c;
    int g;
    int r;
    int s;
    bit en;
    u_last = c_last() + UPDATE_DELAY;

    // The bench samples just after each edge, so cycle n shows the registers of cycle n
    while (cycle <= t0 + START_LATENCY + u_last + 3) begin
      c = cycle - t0 - START_LATENCY;
      if (sts_accept !== (cycle == t0 + 1)) fail("sts_accept");
      if (sts_run !== (c >= 0 && c <= u_last)) fail($sformatf("sts_run at c=%0d", c));
      if (comb_start !== (c == u_last + 2)) fail("comb_start");
      if (sts_busy !== (cycle > t0 && c <= u_last + 1)) fail($sformatf("sts_busy at c=%0d", c));
      if (cir_busy !== (c >= u_last + 2)) fail($sformatf("cir_busy at c=%0d", c));
      if (comb_start && comb_count !== 9'(nseg * nsb)) fail("comb_count");

      // corr_* describe STS cycle c - LAT_FRONT
      c = c - LAT_FRONT;
      en = 0;
      if (c >= 0) begin
        g = c / (128 * (nsb + gap));
        r = c % (128 * (nsb + gap));
        en = g < nseg && r < 128 * nsb;
      end
      if (corr_en !== en) fail($sformatf("corr_en at c=%0d", c));
      if (en) begin
        s = g * nsb + r / 128;
        if (corr_seg_first !== (r == 0)) fail($sformatf("corr_seg_first at c=%0d", c));
        if (corr_sb_last !== (r % 128 == 127)) fail($sformatf("corr_sb_last at c=%0d", c));
        if (corr_snap_index !== 8'(s)) fail($sformatf("corr_snap_index %0d at c=%0d", corr_snap_index, c));
        if (corr_snap_last !== (s == nseg * nsb - 1)) fail($sformatf("corr_snap_last at c=%0d", c));
      end else begin
        if (corr_seg_first || corr_sb_last || corr_snap_last) fail($sformatf("marker outside a segment at c=%0d", c));
      end
      step();
    end

    // The combiner finishes some time later
    step(done_delay);
    cir_done = 1'b1;
    step();
    cir_done = 1'b0;
    if (cir_busy !== 1'b0 || sts_busy !== 1'b0) fail("not idle after cir_done");
    if (cir_bad !== expect_bad) fail($sformatf("cir_bad %0d, expected %0d", cir_bad, expect_bad));
  endtask

  // SEQUENCE
  int t0;
  int t0_ignored;
  int ignored_before;
  int events_before;
  int errors_before;

  initial begin
    step(3);
    rst_n = 1'b1;
    step(3);

    // ARM is refused while a lane is in reset or a FIFO is low, and lanes held
    // in reset since the core reset set their errors once the level is valid
    pulse_arm();
    step();
    if (armed || refused_count != 1) fail("ARM with lanes in reset");
    step(2);
    if (lane_event_count != 1 || lane_i_err_count == 0 || lane_q_err_count == 0) fail("lanes held in reset");
    lane_i_in_reset = 1'b0;
    lane_q_in_reset = 1'b0;
    level_q = 5'd3;
    pulse_arm();
    step();
    if (armed || refused_count != 2) fail("ARM with a low Q level");
    level_q = 5'd4;

    // A start while disarmed is ignored
    start_sts(t0);
    step(2);
    if (ignored_count != 1 || sts_busy) fail("start while disarmed");

    // ARM and sts_start at the same edge: the start sees the old state
    start_sts(t0);
    arm_req = 1'b1;
    step();
    arm_req = 1'b0;
    step(2);
    if (!armed || ignored_count != 2 || sts_busy) fail("ARM and sts_start at one edge");

    // Shapes of STS, each run out to cir_done
    foreach (shapes[index]) begin
      cfg_sts = shapes[index];
      decode(cfg_sts);
      step(2);
      if (pol_total !== 13'(nseg * nsb * (1 << (6 - spacing)))) fail($sformatf("pol_total %0d", pol_total));
      start_sts(t0);
      // A second start while busy is ignored and changes nothing
      step(50);
      ignored_before = ignored_count;
      start_sts(t0_ignored);
      check_sts(t0, 5 + index, 1'b0);
      if (ignored_count != ignored_before + 1) fail("start during an STS not counted");
    end

    // Start in the first cycle after cir_done of the previous STS
    cfg_sts = 15'h2000;
    decode(cfg_sts);
    start_sts(t0);
    check_sts(t0, 0, 1'b0);
    start_sts(t0);
    check_sts(t0, 3, 1'b0);

    // Underrun marks the CIR bad, the next accepted start clears it
    start_sts(t0);
    step(300);
    underrun_set = 1'b1;
    step();
    underrun_set = 1'b0;
    check_sts(t0, 2, 1'b1);
    fifo_err_set = 1'b1;
    step();
    fifo_err_set = 1'b0;
    if (!cir_bad) fail("cir_bad must hold until the next start");
    start_sts(t0);
    check_sts(t0, 2, 1'b0);

    // An error while the CIR is being formed also marks it bad
    start_sts(t0);
    step(START_LATENCY + c_last() + UPDATE_DELAY + 4);
    fifo_err_set = 1'b1;
    step();
    fifo_err_set = 1'b0;
    step(2);
    cir_done = 1'b1;
    step();
    cir_done = 1'b0;
    if (!cir_bad) fail("error while combining");

    // DISARM during an STS: it runs out, the next start is ignored
    start_sts(t0);
    step(100);
    disarm_req = 1'b1;
    step();
    disarm_req = 1'b0;
    if (armed) fail("DISARM");
    check_sts_from_disarm();
    ignored_before = ignored_count;
    start_sts(t0);
    step(3);
    if (sts_busy || ignored_count != ignored_before + 1) fail("start after DISARM");

    // Lane reset during an STS: error pulses, disarm, CIR bad, STS runs out
    pulse_arm();
    step();
    if (!armed) fail("re-ARM");
    start_sts(t0);
    step(200);
    events_before = lane_event_count;
    errors_before = lane_q_err_count;
    lane_q_in_reset = 1'b1;
    step();
    if (lane_event !== 1'b1 || lane_q_err_set !== 1'b1 || lane_i_err_set !== 1'b0) fail("lane Q event");
    step();
    if (armed) fail("lane reset must disarm");
    lane_q_in_reset = 1'b0;
    step();
    if (lane_event_count != events_before + 1 || lane_q_err_count != errors_before + 2) fail("lane Q reset of two cycles");
    check_sts(t0, 1, 1'b1);

    // Lane reset and ARM at the same edge: the reset wins
    lane_i_in_reset = 1'b1;
    arm_req = 1'b1;
    step();
    arm_req = 1'b0;
    lane_i_in_reset = 1'b0;
    step(2);
    if (armed || refused_count != 3) fail("lane reset and ARM at one edge");

    // ARM and DISARM in one write: DISARM wins
    arm_req = 1'b1;
    disarm_req = 1'b1;
    step();
    arm_req = 1'b0;
    disarm_req = 1'b0;
    step();
    if (armed) fail("ARM with DISARM");

    // Core reset mid-STS clears everything. The lanes read as in reset until
    // the level is valid, which must not look like a lane reset.
    pulse_arm();
    start_sts(t0);
    step(500);
    rst_n = 1'b0;
    lane_i_in_reset = 1'b1;
    lane_q_in_reset = 1'b1;
    step();
    if (armed || sts_busy || sts_run || corr_en || cir_bad) fail("core reset");
    events_before = lane_event_count;
    errors_before = lane_i_err_count + lane_q_err_count;
    rst_n = 1'b1;
    step(LANE_SEEN_LATENCY - 1);
    lane_i_in_reset = 1'b0;
    lane_q_in_reset = 1'b0;
    step(3);
    if (lane_event_count != events_before || lane_i_err_count + lane_q_err_count != errors_before) begin
      fail("core reset must not look like a lane reset");
    end
    pulse_arm();
    step();
    if (!armed) fail("ARM after a core reset");

    // BAD_UNLOCKED: each set term in one cycle of each phase, with the bit
    // at the tested value in that cycle only and the other value elsewhere
    cfg_sts = 15'h2000;
    decode(cfg_sts);
    foreach (phase_names[index]) begin
      for (int value = 0; value < 2; value++) begin
        unlocked_case(phase_names[index], 1'b0, value[0], index == 4 ? 0 : 3);
        unlocked_case(phase_names[index], 1'b1, value[0], index == 4 ? 0 : 3);
      end
    end
    // trk_lock low after the first combining cycle marks nothing
    unlocked_case("COMBINE", 1'b1, 1'b1, 1);
    unlocked_case("COMBINE", 1'b1, 1'b1, 2);
    unlocked_held();
    unlocked_at_accept();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // STS shapes: NSEG-1, NSB-1, GAP, SPACING
  logic [14:0] shapes [6] = '{
    15'h2000,                                      // one sub-block, spacing 4
    {3'd3, 4'd2, 6'd2, 2'd1},                      // two segments of three, gap two
    {3'd6, 4'd0, 6'd1, 2'd3},                      // four segments of two, no gap
    {3'd7, 4'd15, 6'd0, 2'd2},                     // spacing 7 acts as 3, gap fifteen
    {3'd0, 4'd1, 6'd63, 2'd0},                     // 64 sub-blocks, spacing 0 acts as 3
    STS_CFG_RESET                                  // 4 x 64, gap one
  };

  // BAD_UNLOCKED CASES
  string phase_names [5] = '{"IDLE", "LEAD", "RUN", "TAIL", "COMBINE"};

  // Steps to the cycle 'offset' cycles after the first of the named phase
  task automatic step_into(input string name, input int offset);
    int waited;
    waited = 0;
    while (dut.phase.name() != name && waited < 2000) begin
      step();
      waited++;
    end
    if (name == "COMBINE" && comb_start !== 1'b1) fail("first COMBINE cycle without comb_start");
    step(offset);
    if (dut.phase.name() != name) fail($sformatf("not in %s after %0d cycles", name, offset));
  endtask

  // A one-sub-block STS with one event. loss_term clear raises lock_lost_set
  // for one cycle; set, trk_lock is low for one cycle and high elsewhere.
  // The cycle is in the named phase, and IDLE means after cir_done.
  task automatic unlocked_case(input string name, input bit comb_term, input bit value, input int offset);
    bit busy;
    bit expected;
    string what;
    what = $sformatf("%s term in %s (+%0d) at BAD_UNLOCKED %0d", comb_term ? "out-of-lock" : "loss", name, offset, value);
    busy = name != "IDLE";
    expected = value && busy && (!comb_term || (name == "COMBINE" && offset == 0));
    trk_lock = 1'b1;
    bad_unlocked = !value;
    start_sts(t0);
    step();
    if (cir_bad !== 1'b0) fail({what, ": cir_bad not cleared by the accepted start"});
    if (!busy) begin
      while (!cir_busy) step();
      step(2);
      cir_done = 1'b1;
      step();
      cir_done = 1'b0;
      step(offset);
    end else begin
      step_into(name, offset);
    end
    if (comb_term) trk_lock = 1'b0;
    else lock_lost_set = 1'b1;
    bad_unlocked = value;
    step();
    trk_lock = 1'b1;
    lock_lost_set = 1'b0;
    bad_unlocked = !value;
    if (cir_bad !== expected) fail($sformatf("%s: cir_bad %0d after the event's edge, expected %0d", what, cir_bad, expected));
    if (busy) begin
      while (!cir_busy) step();
      step(6);
      cir_done = 1'b1;
      step();
      cir_done = 1'b0;
    end
    step(3);
    if (cir_bad !== expected) fail($sformatf("%s: cir_bad %0d when idle, expected %0d", what, cir_bad, expected));
    bad_unlocked = 1'b0;
  endtask

  // The accepted start's cycle takes the stream error alone, so both terms
  // high in that cycle neither keep the mark of the STS before nor set one
  task automatic unlocked_at_accept();
    trk_lock = 1'b1;
    bad_unlocked = 1'b1;
    start_sts(t0);
    step_into("TAIL", 2);
    lock_lost_set = 1'b1;
    step();
    lock_lost_set = 1'b0;
    if (cir_bad !== 1'b1) fail("loss in TAIL at BAD_UNLOCKED 1 did not mark the CIR");
    while (!cir_busy) step();
    step(4);
    cir_done = 1'b1;
    step();
    cir_done = 1'b0;
    step(2);
    start_sts(t0);
    if (dut.accept !== 1'b1) fail("not in the cycle of an accepted start");
    lock_lost_set = 1'b1;
    trk_lock = 1'b0;
    step();
    lock_lost_set = 1'b0;
    trk_lock = 1'b1;
    if (cir_bad !== 1'b0) fail("a set term in the accepted start's cycle marked the CIR");
    bad_unlocked = 1'b0;
    check_sts(t0, 2, 1'b0);
  endtask

  // A mark holds while idle, over starts that are ignored while busy or
  // disarmed and over both terms while idle, until the next accepted start
  task automatic unlocked_held();
    trk_lock = 1'b1;
    bad_unlocked = 1'b1;
    start_sts(t0);
    step_into("RUN", 20);
    lock_lost_set = 1'b1;
    step();
    lock_lost_set = 1'b0;
    if (cir_bad !== 1'b1) fail("loss in RUN at BAD_UNLOCKED 1 did not mark the CIR");
    bad_unlocked = 1'b0;
    step_into("TAIL", 4);
    start_sts(t0_ignored);
    step_into("COMBINE", 2);
    start_sts(t0_ignored);
    cir_done = 1'b1;
    step();
    cir_done = 1'b0;
    if (cir_bad !== 1'b1) fail("mark lost in the STS");
    step(100);
    trk_lock = 1'b0;
    lock_lost_set = 1'b1;
    step(4);
    trk_lock = 1'b1;
    lock_lost_set = 1'b0;
    disarm_req = 1'b1;
    step();
    disarm_req = 1'b0;
    start_sts(t0_ignored);
    step(3);
    if (armed || sts_busy || cir_bad !== 1'b1) fail("mark lost while idle or at an ignored start");
    pulse_arm();
    step();
    start_sts(t0);
    if (cir_bad !== 1'b1) fail("mark cleared before the accept edge");
    step();
    if (cir_bad !== 1'b0) fail("mark not cleared by the accepted start");
    check_sts(t0, 2, 1'b0);
  endtask

  // After a DISARM the STS still runs to the end and the combiner
  task automatic check_sts_from_disarm();
    while (sts_busy) begin
      step();
    end
    if (!cir_busy) fail("CIR after DISARM");
    cir_done = 1'b1;
    step();
    cir_done = 1'b0;
  endtask

  initial begin
    #50ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
