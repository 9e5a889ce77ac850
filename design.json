{
  "top": "havel_trk",
  "files": ["rtl/havel_trk_pkg.sv", "rtl/trk_*.sv", "rtl/havel_trk.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.0128, "target_ns": 8.0128},
    {"port": "clk_lane_i", "period_ns": 8.0128, "target_ns": 8.0128},
    {"port": "clk_lane_q", "period_ns": 8.0128, "target_ns": 8.0128},
    {"port": "clk_host", "period_ns": 31.25, "target_ns": 31.25}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_lane_i_n", "active": "low", "sync": false},
    {"port": "rst_lane_q_n", "active": "low", "sync": false},
    {"port": "rst_host_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "havel_trk_tb",
    "files": ["tb/havel_trk_tb.sv"],
    "inc": [],
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/havel_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": ["constraints/havel_trk_func.sdc", "constraints/havel_trk_shift.sdc"]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Reset Synchronizers: Async Assert, Sync Deassert",
      "Reset Across Clock Domains, the Reset Tree and Scan"
    ]
  }
}
