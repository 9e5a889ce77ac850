// The tracker as written against its mutant, with the same inputs and one clock.
module tracker_miter #(
  parameter int TAPS = 24
) (
  input  logic               rst_n,
  input  logic               snap_valid,
  input  logic [TAPS*32-1:0] snap_taps,
  input  logic [7:0]         snap_index,
  input  logic               snap_last,
  input  logic [4:0]         prompt,
  input  logic [3:0]         k_theta,
  input  logic [3:0]         k_freq,
  input  logic [3:0]         k_time,
  input  logic [23:0]        ppm_init,
  input  logic [15:0]        lock_min,
  input  logic               sts_accept,
  input  logic               lane_event,
  output logic               differ
);

  // The clock toggles at every step of the proof, so a clock edge is never
  // missed and the prover can fold the two phases into one.
  logic clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  logic [83:0] written;
  logic [83:0] mutant;

  trk_tracker original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .snap_valid     (snap_valid),
    .snap_taps      (snap_taps),
    .snap_index     (snap_index),
    .snap_last      (snap_last),
    .prompt         (prompt),
    .k_theta        (k_theta),
    .k_freq         (k_freq),
    .k_time         (k_time),
    .ppm_init       (ppm_init),
    .lock_min       (lock_min),
    .sts_accept     (sts_accept),
    .lane_event     (lane_event),
    .loop_ppm       (written[23:0]),
    .loop_dtheta    (written[39:24]),
    .loop_dtheta_en (written[40]),
    .trk_valid      (written[41]),
    .trk_ppm        (written[57:42]),
    .trk_lock       (written[58]),
    .phase_we       (written[59]),
    .phase_addr     (written[67:60]),
    .phase_wdata    (written[83:68])
  );

  trk_tracker_mutant changed (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .snap_valid     (snap_valid),
    .snap_taps      (snap_taps),
    .snap_index     (snap_index),
    .snap_last      (snap_last),
    .prompt         (prompt),
    .k_theta        (k_theta),
    .k_freq         (k_freq),
    .k_time         (k_time),
    .ppm_init       (ppm_init),
    .lock_min       (lock_min),
    .sts_accept     (sts_accept),
    .lane_event     (lane_event),
    .loop_ppm       (mutant[23:0]),
    .loop_dtheta    (mutant[39:24]),
    .loop_dtheta_en (mutant[40]),
    .trk_valid      (mutant[41]),
    .trk_ppm        (mutant[57:42]),
    .trk_lock       (mutant[58]),
    .phase_we       (mutant[59]),
    .phase_addr     (mutant[67:60]),
    .phase_wdata    (mutant[83:68])
  );

  assign differ = written != mutant;

endmodule
