include = "signoff/havel_trk32.limits.toml"
design = "design_havel_trk32.json"
patience = 3

[files]
synth = "build/havel_trk32/synth/havel_trk32.v"
def = "build/havel_trk32/route/final.def"
gds = "build/havel_trk32/route/final.gds"

[power]
# Feed points are written by flow/6_3_power_sources.tcl from the final grid.

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/havel_trk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/havel_trk_shift.sdc"]

# LANE FIFOS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_i.wr_gray", "u_lane_q.wr_gray"]
reason = "Gray-coded FIFO write pointer, one bit changes per lane edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_i.u_rst_lane.stage2", "u_lane_q.u_rst_lane.stage2"]
reason = "lane reset level from the lane's own reset synchronizer, seen in the core through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_lane_i.fifo_word*", "u_lane_q.fifo_word*"]
reason = "FIFO words are read only below the synchronized write pointer, so they hold while read"

# HOST HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_level", "u_regs.ack_level"]
reason = "four-phase request and acknowledge levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.host_running", "u_regs.settle_count"]
reason = "host and core reset levels, each seen by the other side through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_we", "u_regs.hold_addr", "u_regs.hold_wdata", "u_regs.read_hold"]
reason = "address, data and read word are held by the handshake until the other side has taken them"

# RESET PINS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_lane_i_n", "rst_lane_q_n", "rst_host_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own domain's synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_lane_i_n", "rst_lane_q_n", "rst_host_n"]
modes = ["shift"]
reason = "in shift the test bypass gives each reset pin every clear of its own domain, timed from the pin"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["host_wdata[24]", "host_wdata[25]", "host_wdata[26]", "host_wdata[27]", "host_wdata[28]", "host_wdata[29]", "host_wdata[30]", "host_wdata[31]"]
reason = "no writable register field lies above bit 23, so the top byte of a host write is not stored"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
