// Unit bench of the register block: register map, handshake and resets of each side.
module regs_tb #(
  parameter int TAPS = 32
);
  import havel_trk_pkg::*;

  // CLOCKS
  logic clk_host = 1'b0;
  logic clk_core = 1'b0;

  always #15.625 clk_host = !clk_host;
  always #4.0064 clk_core = !clk_core;

  // RESETS
  logic rst_host_pin_n = 1'b0;
  logic rst_core_pin_n = 1'b0;
  logic rst_host_n;
  logic rst_core_n;

  trk_reset_sync u_rst_host (
    .clk        (clk_host),
    .rst_n      (rst_host_pin_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_host_n)
  );

  trk_reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_n      (rst_core_pin_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_core_n)
  );

  // DUT
  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [7:0]  host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic [14:0] cfg_sts;
  logic [4:0]  cfg_nc;
  logic [11:0] cfg_loop_gain;
  logic [23:0] cfg_ppm_init;
  logic [4:0]  cfg_prompt;
  logic [1:0]  cfg_q_offset;
  logic [15:0] cfg_lock_min;
  logic        cfg_bad_unlocked;
  logic        arm_req;
  logic        disarm_req;
  logic        capture_req;
  logic        st_armed = 1'b0;
  logic        st_sts_busy = 1'b0;
  logic        st_cir_busy = 1'b0;
  logic        st_lock = 1'b0;
  logic        st_cir_bad = 1'b0;
  logic        st_lane_i_reset = 1'b0;
  logic        st_lane_q_reset = 1'b0;
  logic        set_lane_i_err = 1'b0;
  logic        set_lane_q_err = 1'b0;
  logic        set_underrun = 1'b0;
  logic        set_arm_refused = 1'b0;
  logic        set_fifo_err = 1'b0;
  logic        set_lock_lost;
  logic        ignored_inc = 1'b0;
  logic [15:0] chip0_word = 16'hC0DE;
  logic [23:0] capture_i_word = 24'h123456;
  logic [23:0] capture_q_word = 24'hABCDEF;
  logic [23:0] ppm = 24'hFEDCBA;
  logic [4:0]  level_i = 5'd6;
  logic [4:0]  level_q = 5'd7;

  trk_regs #(.TAPS(TAPS)) dut (
    .scan_en (1'b0),
    .*
  );

  // LOCK_LOST SET
  // set_in_clear raises the set in exactly the core cycle of a CLEAR, which
  // only the block's own decode knows.
  logic lock_lost_pulse = 1'b0;
  logic set_in_clear = 1'b0;

  assign set_lock_lost = lock_lost_pulse || (set_in_clear && dut.clear);

  // CHECK HELPERS
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t: %s", $time, what);
  endtask

  // ACTION PULSE COUNTERS
  int arm_count = 0;
  int disarm_count = 0;
  int capture_count = 0;

  always @(posedge clk_core) begin
    arm_count     <= arm_count + int'(arm_req);
    disarm_count  <= disarm_count + int'(disarm_req);
    capture_count <= capture_count + int'(capture_req);
  end

  // ACKNOWLEDGE MONITOR
  // host_ack must be low during a host reset, and must not rise once the core
  // has been in reset for three host edges (two synchronizer stages and one
  // edge of phase).
  int core_reset_edges = 0;
  logic ack_before = 1'b0;

  always @(posedge clk_host) begin
    core_reset_edges <= rst_core_pin_n ? 0 : core_reset_edges + 1;
    ack_before <= host_ack;
  end

  always @(negedge clk_host) begin
    if (!rst_host_pin_n && host_ack) begin
      fail("host_ack during a host reset");
    end
    if (host_ack && !ack_before && core_reset_edges >= 3) begin
      fail("host_ack rose while the core was in reset");
    end
  end

  // HOST BUS FUNCTIONAL MODEL
  // Returns 0 in done if no acknowledge came within the time-out.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit done,
                        input int timeout = 200);
    int waited;
    @(posedge clk_host);
    #2;
    host_req   = 1'b1;
    host_we    = write;
    host_addr  = address;
    host_wdata = data;
    waited = 0;
    while (host_ack !== 1'b1 && waited < timeout) begin
      @(posedge clk_host);
      #2;
      waited++;
    end
    done = host_ack === 1'b1;
    read_data = host_rdata;
    host_req = 1'b0;
    // Address and data may change once the request has dropped
    host_addr  = 8'($urandom);
    host_wdata = $urandom;
    host_we    = 1'($urandom);
    waited = 0;
    while (host_ack !== 1'b0 && waited < timeout) begin
      @(posedge clk_host);
      #2;
      waited++;
    end
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused_read;
    bit done;
    access(1'b1, address, data, unused_read, done);
    if (!done) fail($sformatf("write of %h timed out", address));
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] data);
    bit done;
    access(1'b0, address, 32'hDEAD_BEEF, data, done);
    if (!done) fail($sformatf("read of %h timed out", address));
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== expected) begin
      fail($sformatf("register %h read %h, expected %h", address, data, expected));
    end
  endtask

  task automatic core_pulse(ref logic signal_to_pulse);
    @(posedge clk_core);
    #1;
    signal_to_pulse = 1'b1;
    @(posedge clk_core);
    #1;
    signal_to_pulse = 1'b0;
  endtask

  // REGISTER MAP
  logic [31:0] reset_values [16] = '{
    {24'h48_5452, 8'(TAPS)}, 32'h0, 32'h0, 32'h31FF, 32'd13, 32'hF71, 32'h0, 32'd8,
    32'h0, 32'd256, 32'h0, 32'hC0DE, 32'h123456, 32'hABCDEF, 32'hFEDCBA, 32'h0706
  };
  logic [31:0] write_masks [16] = '{
    32'h0, 32'h0, 32'h0, 32'hFFFF, 32'h1F, 32'hFFF, 32'hFF_FFFF, 32'h1F,
    32'h3, 32'hFFFF, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0
  };

  task automatic expect_status(input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(ADDR_STATUS, data);
    if (data !== expected) begin
      fail($sformatf("%s: STATUS read %h, expected %h", what, data, expected));
    end
  endtask

  task automatic expect_map(input logic [31:0] values [16]);
    for (int address = 0; address < 16; address++) begin
      if (address != 1 && address != 2) begin
        expect_reg(8'(address), values[address]);
      end
    end
  endtask

  task automatic check_config_outputs(input logic [31:0] values [16]);
    if (cfg_sts !== values[3][14:0]) fail("cfg_sts");
    if (cfg_nc !== values[4][4:0]) fail("cfg_nc");
    if (cfg_loop_gain !== values[5][11:0]) fail("cfg_loop_gain");
    if (cfg_ppm_init !== values[6][23:0]) fail("cfg_ppm_init");
    if (cfg_prompt !== values[7][4:0]) fail("cfg_prompt");
    if (cfg_q_offset !== values[8][1:0]) fail("cfg_q_offset");
    if (cfg_lock_min !== values[9][15:0]) fail("cfg_lock_min");
    if (cfg_bad_unlocked !== values[3][15]) fail("cfg_bad_unlocked");
  endtask

  // BAD_UNLOCKED EDGES
  // STS_CFG bit 15 drives the sequencer's set terms directly, so it must
  // change at the edge at which the other STS_CFG fields take the write and
  // not in the write's own cycle. Every write of the bit here also changes
  // a lower field.
  int bad_changes = 0;

  always @(posedge clk_core) begin
    logic [14:0] sts_before;
    logic        bad_before;
    sts_before = cfg_sts;
    bad_before = cfg_bad_unlocked;
    #1;
    if (rst_core_n && cfg_bad_unlocked !== bad_before) begin
      bad_changes++;
      if (cfg_sts === sts_before) begin
        fail($sformatf("BAD_UNLOCKED went to %b at an edge that took no STS_CFG write", cfg_bad_unlocked));
      end
    end
  end

  // RESET SKEW
  // A zero-delay simulation clears a whole domain at once, so a reset tree
  // that reaches some flops one edge before the rest is emulated by forcing
  // those flops to their reset value just before an edge and asserting the
  // reset pin just after it.

  // Read that the core has acknowledged and the host has not yet taken, with
  // ack_level and the register read cleared first
  task automatic core_reset_skew(input logic [7:0] address, input logic [31:0] expected,
                                 input int edge_count, input string what);
    logic [31:0] read_data;
    bit          read_done;
    bit          taken_before;
    fork
      access(1'b0, address, 32'h0, read_data, read_done, 400);
      begin
        @(posedge dut.ack_level);
        @(posedge clk_host);
        repeat (edge_count) @(negedge clk_core);
        // 1 ns before the next rising edge
        #3;
        taken_before = host_ack;
        force dut.ack_level = 1'b0;
        if (address == ADDR_STATUS) begin
          force dut.lane_i_err = 1'b0;
        end else begin
          force dut.cfg_ppm_init = '0;
        end
        @(posedge clk_core);
        #0.8;
        rst_core_pin_n = 1'b0;
        release dut.ack_level;
        if (address == ADDR_STATUS) begin
          release dut.lane_i_err;
        end else begin
          release dut.cfg_ppm_init;
        end
        #150;
        rst_core_pin_n = 1'b1;
      end
    join
    if (taken_before) begin
      fail($sformatf("%s at core edge %0d: the host took the read before the reset", what, edge_count));
    end
    if (!read_done) begin
      fail($sformatf("%s at core edge %0d: the read did not finish", what, edge_count));
    end else if (read_data !== expected) begin
      fail($sformatf("%s at core edge %0d: read %h, expected %h", what, edge_count, read_data, expected));
    end
  endtask

  // Write of PPM_INIT passed on while the core is in reset. The core is
  // released so that it carries the write out at the given core edge after a
  // chosen host edge (0 is the first edge more than 1 ns after it). At that
  // host edge req_level is cleared first, with the bus already moved to
  // LOCK_MIN, and the rest of the host domain just after it.
  task automatic host_reset_skew(input int edge_count, input string what);
    real         host_edge;
    real         host_period;
    real         core_edge;
    real         core_period;
    logic [31:0] read_data;

    @(posedge clk_core);
    #1;
    rst_core_pin_n = 1'b0;
    @(posedge clk_host);
    #2;
    host_req   = 1'b1;
    host_we    = 1'b1;
    host_addr  = ADDR_PPM_INIT;
    host_wdata = 32'h0096_3C5A;

    // Edge times
    @(posedge clk_host);
    host_edge = $realtime;
    @(posedge clk_host);
    host_period = $realtime - host_edge;
    host_edge = host_edge + 8 * host_period;
    @(posedge clk_core);
    core_edge = $realtime;
    @(posedge clk_core);
    core_period = $realtime - core_edge;
    while (core_edge <= host_edge + 1.0) begin
      core_edge += core_period;
    end
    core_edge += edge_count * core_period;

    // The write comes at the 19th core edge after the pin rises: two for the
    // synchronizer, sixteen to settle and one for the write
    if (core_edge - 19 * core_period + 1.0 < $realtime) begin
      fail($sformatf("%s at core edge %0d: the core release is already past", what, edge_count));
    end
    #(core_edge - 19 * core_period + 1.0 - $realtime);
    rst_core_pin_n = 1'b1;

    // Skewed host reset
    #(host_edge - 1.0 - $realtime);
    host_addr  = ADDR_LOCK_MIN;
    host_wdata = 32'h0000_7E81;
    force dut.req_level = 1'b0;
    @(posedge clk_host);
    #0.7;
    rst_host_pin_n = 1'b0;
    host_req = 1'b0;
    release dut.req_level;
    #60;
    rst_host_pin_n = 1'b1;

    read_reg(ADDR_PPM_INIT, read_data);
    if (read_data !== 32'h0096_3C5A) begin
      fail($sformatf("%s at core edge %0d: PPM_INIT read %h, expected 00963c5a", what, edge_count, read_data));
    end
    read_reg(ADDR_LOCK_MIN, read_data);
    if (read_data !== 32'(LOCK_MIN_RESET)) begin
      fail($sformatf("%s at core edge %0d: LOCK_MIN read %h, expected %h", what, edge_count, read_data,
                     32'(LOCK_MIN_RESET)));
    end
  endtask

  // SEQUENCE
  logic [31:0] shadow [16];
  logic [31:0] data;
  logic [31:0] old_value;
  logic [31:0] new_value;
  bit          done;
  int          arms_before;
  int          kept_count = 0;
  int          taken_count = 0;
  int          before_reset_count = 0;
  int          after_reset_count = 0;

  // Resets are low from time zero, so no reset edge is seen
  initial begin
    #100;
    rst_host_pin_n = 1'b1;
    rst_core_pin_n = 1'b1;

    // Reset values, and zeros above the map
    for (int address = 0; address < 16; address++) begin
      expect_reg(8'(address), reset_values[address]);
    end
    expect_reg(8'h10, 32'h0);
    expect_reg(8'h8F, 32'h0);
    expect_reg(8'hFF, 32'h0);
    check_config_outputs(reset_values);

    // Every read-write register: all ones, then a random value
    shadow = reset_values;
    for (int address = 3; address <= 9; address++) begin
      write_reg(8'(address), 32'hFFFF_FFFF);
      expect_reg(8'(address), write_masks[address]);
      new_value = $urandom;
      write_reg(8'(address), new_value);
      shadow[address] = new_value & write_masks[address];
      expect_reg(8'(address), shadow[address]);
    end
    check_config_outputs(shadow);

    // Writes to read-only and unlisted addresses change nothing
    write_reg(8'h00, 32'hFFFF_FFFF);
    write_reg(8'h02, 32'hFFFF_FFFF);
    write_reg(8'h0A, 32'hFFFF_FFFF);
    write_reg(8'h13, 32'hFFFF_FFFF);
    write_reg(8'h83, 32'hFFFF_FFFF);
    for (int address = 0; address < 16; address++) begin
      if (address != 1 && address != 2) begin
        expect_reg(8'(address), shadow[address]);
      end
    end

    // BAD_UNLOCKED (from release 1.4): set and cleared with other fields,
    // kept over CLEAR, CTRL actions and writes elsewhere
    data = bad_changes + int'(!shadow[3][15]) + 2;
    write_reg(ADDR_STS_CFG, 32'hA5A5_9234);
    expect_reg(ADDR_STS_CFG, 32'h9234);
    if (cfg_bad_unlocked !== 1'b1 || cfg_sts !== 15'h1234) fail("STS_CFG write with BAD_UNLOCKED");
    write_reg(ADDR_CTRL, 32'h4);
    write_reg(ADDR_LOCK_MIN, 32'hFFFF_FFFF);
    write_reg(ADDR_CHANNEL, 32'hFFFF_FFFF);
    write_reg(8'h13, 32'h0);
    write_reg(8'h43, 32'h0);
    write_reg(8'h83, 32'h0);
    expect_reg(ADDR_STS_CFG, 32'h9234);
    if (cfg_bad_unlocked !== 1'b1) fail("BAD_UNLOCKED changed by a write elsewhere");
    write_reg(ADDR_STS_CFG, 32'hFFFF_7235);
    expect_reg(ADDR_STS_CFG, 32'h7235);
    if (cfg_bad_unlocked !== 1'b0) fail("STS_CFG write clearing BAD_UNLOCKED");
    write_reg(ADDR_STS_CFG, 32'h0000_8001);
    expect_reg(ADDR_STS_CFG, 32'h8001);
    if (bad_changes != int'(data)) fail($sformatf("BAD_UNLOCKED changed %0d times, expected %0d", bad_changes, data));
    write_reg(ADDR_STS_CFG, shadow[3]);
    write_reg(ADDR_LOCK_MIN, shadow[9]);
    write_reg(ADDR_CHANNEL, shadow[4]);
    expect_map(shadow);
    check_config_outputs(shadow);

    // CTRL: each action is one pulse of one cycle, and CTRL reads 0
    write_reg(ADDR_CTRL, 32'h1);
    write_reg(ADDR_CTRL, 32'h2);
    write_reg(ADDR_CTRL, 32'h8);
    write_reg(ADDR_CTRL, 32'hB);
    if (arm_count != 2 || disarm_count != 2 || capture_count != 2) begin
      fail($sformatf("CTRL pulses %0d %0d %0d", arm_count, disarm_count, capture_count));
    end
    expect_reg(ADDR_CTRL, 32'h0);

    // Status levels
    st_armed = 1'b1;
    st_lock = 1'b1;
    st_lane_q_reset = 1'b1;
    expect_reg(ADDR_STATUS, 32'h809);
    st_armed = 1'b0;
    st_lock = 1'b0;
    st_lane_q_reset = 1'b0;
    st_sts_busy = 1'b1;
    st_cir_busy = 1'b1;
    st_cir_bad = 1'b1;
    st_lane_i_reset = 1'b1;
    expect_reg(ADDR_STATUS, 32'h486);
    write_reg(ADDR_CTRL, 32'h4);
    expect_status(32'h486, "CLEAR leaves CIR_BAD and the other levels");
    st_sts_busy = 1'b0;
    st_cir_busy = 1'b0;
    st_cir_bad = 1'b0;
    st_lane_i_reset = 1'b0;

    // Sticky bits hold until CLEAR
    core_pulse(set_lane_i_err);
    core_pulse(set_lane_q_err);
    core_pulse(set_underrun);
    core_pulse(set_arm_refused);
    core_pulse(set_fifo_err);
    expect_reg(ADDR_STATUS, 32'h370);
    write_reg(ADDR_CTRL, 32'h4);
    expect_reg(ADDR_STATUS, 32'h0);

    // CLEAR while hardware sets a bit: the bit stays set
    set_underrun = 1'b1;
    write_reg(ADDR_CTRL, 32'h4);
    set_underrun = 1'b0;
    expect_reg(ADDR_STATUS, 32'h40);
    write_reg(ADDR_CTRL, 32'h4);
    expect_reg(ADDR_STATUS, 32'h0);

    // LOCK_LOST holds until CLEAR and changes no other bit or register
    core_pulse(lock_lost_pulse);
    expect_status(32'h1000, "LOCK_LOST set");
    repeat (100) @(posedge clk_core);
    expect_status(32'h1000, "LOCK_LOST held");
    expect_map(shadow);
    check_config_outputs(shadow);
    if (arm_count != 2 || disarm_count != 2 || capture_count != 2) begin
      fail("LOCK_LOST gave a CTRL action");
    end
    st_armed = 1'b1;
    st_sts_busy = 1'b1;
    st_cir_busy = 1'b1;
    st_lock = 1'b1;
    st_cir_bad = 1'b1;
    st_lane_i_reset = 1'b1;
    st_lane_q_reset = 1'b1;
    core_pulse(set_lane_i_err);
    core_pulse(set_lane_q_err);
    core_pulse(set_underrun);
    core_pulse(set_arm_refused);
    core_pulse(set_fifo_err);
    expect_status(32'h1FFF, "LOCK_LOST with every other bit");
    st_armed = 1'b0;
    st_sts_busy = 1'b0;
    st_cir_busy = 1'b0;
    st_lock = 1'b0;
    st_cir_bad = 1'b0;
    st_lane_i_reset = 1'b0;
    st_lane_q_reset = 1'b0;
    write_reg(ADDR_CTRL, 32'h4);
    expect_status(32'h0, "CLEAR of LOCK_LOST");

    // A set of LOCK_LOST in the CLEAR cycle wins, from 0 and from 1
    set_in_clear = 1'b1;
    write_reg(ADDR_CTRL, 32'h4);
    set_in_clear = 1'b0;
    expect_status(32'h1000, "LOCK_LOST set in the CLEAR cycle from 0");
    set_in_clear = 1'b1;
    write_reg(ADDR_CTRL, 32'h4);
    set_in_clear = 1'b0;
    expect_status(32'h1000, "LOCK_LOST set in the CLEAR cycle from 1");

    // CLEAR while another sticky bit is set clears LOCK_LOST
    set_underrun = 1'b1;
    write_reg(ADDR_CTRL, 32'h4);
    set_underrun = 1'b0;
    expect_status(32'h40, "CLEAR of LOCK_LOST beside UNDERRUN");
    write_reg(ADDR_CTRL, 32'h4);
    expect_status(32'h0, "CLEAR of UNDERRUN");
    expect_map(shadow);

    // IGNORED counts, clears and saturates
    repeat (5) core_pulse(ignored_inc);
    expect_reg(ADDR_IGNORED, 32'd5);
    write_reg(ADDR_CTRL, 32'h4);
    expect_reg(ADDR_IGNORED, 32'd0);
    @(posedge clk_core);
    #1;
    ignored_inc = 1'b1;
    repeat (70000) @(posedge clk_core);
    #1;
    ignored_inc = 1'b0;
    expect_reg(ADDR_IGNORED, 32'hFFFF);
    write_reg(ADDR_CTRL, 32'h4);
    expect_reg(ADDR_IGNORED, 32'd0);

    // Host reset alone during writes, at many phases: the write is whole or
    // absent. BAD_UNLOCKED is set first, so that the core resets below are
    // seen to clear it.
    shadow[3] = (shadow[3] ^ 32'h1) | 32'h8000;
    write_reg(ADDR_STS_CFG, shadow[3]);
    if (cfg_bad_unlocked !== 1'b1) fail("BAD_UNLOCKED before the resets");
    for (int phase_step = 0; phase_step < 40; phase_step++) begin
      old_value = 32'(24'h111111 * (phase_step % 15 + 1));
      new_value = ~old_value & 32'hFF_FFFF;
      write_reg(ADDR_PPM_INIT, old_value);
      @(posedge clk_host);
      #2;
      host_req   = 1'b1;
      host_we    = 1'b1;
      host_addr  = ADDR_PPM_INIT;
      host_wdata = new_value;
      // The host in reset drops its request and drives anything on the bus
      #(3.0 + phase_step * 7.3);
      rst_host_pin_n = 1'b0;
      host_req = 1'b0;
      repeat (4) begin
        host_we    = 1'($urandom);
        host_addr  = 8'($urandom);
        host_wdata = $urandom;
        #(10.0 + phase_step * 0.8);
      end
      rst_host_pin_n = 1'b1;
      // An access in the first host cycle after the reset ends
      read_reg(ADDR_PPM_INIT, data);
      if (data === old_value) begin
        kept_count++;
      end else if (data === new_value) begin
        taken_count++;
      end else begin
        fail($sformatf("host reset at step %0d left PPM_INIT %h", phase_step, data));
      end
      if (cfg_lock_min !== shadow[9][15:0] || cfg_sts !== shadow[3][14:0] || cfg_bad_unlocked !== shadow[3][15]) begin
        fail("host reset changed another register");
      end
    end
    shadow[6] = data;

    // Core reset alone during reads, at many phases: a read returns the value
    // before the reset or the reset value, never anything else
    for (int phase_step = 0; phase_step < 40; phase_step++) begin
      write_reg(ADDR_LOCK_MIN, 32'h5A5A);
      fork
        access(1'b0, ADDR_LOCK_MIN, 32'h0, data, done, 400);
        begin
          #(10.0 + phase_step * 5.7);
          rst_core_pin_n = 1'b0;
          #(30.0 + phase_step * 2.3);
          rst_core_pin_n = 1'b1;
        end
      join
      if (!done) fail($sformatf("read across a core reset at step %0d did not finish", phase_step));
      if (data === 32'h5A5A) begin
        before_reset_count++;
      end else if (data === 32'd256) begin
        after_reset_count++;
      end else begin
        fail($sformatf("core reset at step %0d gave a read of %h", phase_step, data));
      end
    end

    // Both outcomes of each race must have been reached
    $display("host reset: %0d writes kept, %0d taken; core reset: %0d reads before, %0d after",
             kept_count, taken_count, before_reset_count, after_reset_count);
    if (kept_count == 0 || taken_count == 0 || before_reset_count == 0 || after_reset_count == 0) begin
      fail("a reset race was not exercised both ways");
    end
    check_config_outputs(reset_values);

    // An access in the first cycle after a core reset ends, which also
    // clears LOCK_LOST. The set waits for the last reset's synchronizer.
    repeat (4) @(posedge clk_core);
    core_pulse(lock_lost_pulse);
    expect_status(32'h1000, "LOCK_LOST set before a core reset");
    @(posedge clk_core);
    rst_core_pin_n = 1'b0;
    #40;
    rst_core_pin_n = 1'b1;
    write_reg(ADDR_CHANNEL, 32'd16);
    expect_reg(ADDR_CHANNEL, 32'd16);
    expect_status(32'h0, "LOCK_LOST after a core reset");

    // Both sides in reset together
    rst_core_pin_n = 1'b0;
    rst_host_pin_n = 1'b0;
    #200;
    rst_host_pin_n = 1'b1;
    #100;
    access(1'b0, ADDR_ID, 32'h0, data, done, 20);
    if (done) fail("acknowledge while the core is in reset");
    rst_core_pin_n = 1'b1;
    #500;
    expect_reg(ADDR_ID, {24'h48_5452, 8'(TAPS)});
    arms_before = arm_count;
    write_reg(ADDR_CTRL, 32'h1);
    if (arm_count != arms_before + 1) fail("ARM after both resets");

    // Skewed core reset during a read, at each core edge from the host's
    // first synchronizer edge until the host takes the read: the read
    // returns the value before the reset
    for (int edge_count = 0; edge_count < 8; edge_count++) begin
      write_reg(ADDR_PPM_INIT, 32'h00C3_A55A);
      core_reset_skew(ADDR_PPM_INIT, 32'h00C3_A55A, edge_count, "PPM_INIT read over a skewed core reset");
      expect_reg(ADDR_PPM_INIT, 32'h0);
      core_pulse(set_lane_i_err);
      core_reset_skew(ADDR_STATUS, 32'h10, edge_count, "STATUS read over a skewed core reset");
      expect_status(32'h0, "LANE_I_ERR after a skewed core reset");
    end

    // Skewed host reset as the core carries out a write, at both core edges
    // at which the core still sees the request: the write is whole
    host_reset_skew(0, "PPM_INIT write over a skewed host reset");
    host_reset_skew(1, "PPM_INIT write over a skewed host reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
