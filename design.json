{
  "top": "havel_trk",
  "files": [
    "rtl/havel_trk_pkg.sv",
    "rtl/trk_sync.sv",
    "rtl/trk_reset_sync.sv",
    "rtl/trk_clock_gate.sv",
    "rtl/trk_word_select.sv",
    "rtl/trk_sram_512x64.sv",
    "rtl/trk_sram_256x16.sv",
    "rtl/trk_lane.sv",
    "rtl/trk_lane_reader.sv",
    "rtl/trk_resampler.sv",
    "rtl/trk_sine_table.sv",
    "rtl/trk_rotator.sv",
    "rtl/trk_sequencer.sv",
    "rtl/trk_correlator.sv",
    "rtl/trk_snap_mem.sv",
    "rtl/trk_cordic.sv",
    "rtl/trk_tracker.sv",
    "rtl/trk_phase_mem.sv",
    "rtl/trk_combiner.sv",
    "rtl/trk_regs.sv",
    "rtl/havel_trk.sv"
  ],
  "inc": [],
  "defines": {
    "HAVEL_TRK_TOP": "havel_trk",
    "HAVEL_TRK_TAPS": "24"
  },
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0128,
      "target_ns": 8.0128
    },
    {
      "port": "clk_lane_i",
      "period_ns": 8.0128,
      "target_ns": 8.0128
    },
    {
      "port": "clk_lane_q",
      "period_ns": 8.0128,
      "target_ns": 8.0128
    },
    {
      "port": "clk_host",
      "period_ns": 31.25,
      "target_ns": 31.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lane_i_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane_q_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "havel_trk_tb",
    "files": [
      "tb/havel_trk_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=ppm_neg",
      "+test=short",
      "+test=spacing",
      "+test=restart",
      "+test=busy",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=host_reset",
      "+test=pairing",
      "+test=regs",
      "+test=control"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 4
  },
  "spec": "doc/plan.rst",
  "model": "model/havel_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/havel_trk_func.sdc"
    ]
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
