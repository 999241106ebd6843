{
  "top": "fedaia_tof",
  "files": [
    "rtl/tof_apb_slave.sv",
    "rtl/tof_bist_guard.sv",
    "rtl/tof_cand_queue.sv",
    "rtl/tof_clock_gate.sv",
    "rtl/tof_decision.sv",
    "rtl/tof_fit_lane.sv",
    "rtl/tof_gather.sv",
    "rtl/tof_gather_station.sv",
    "rtl/tof_hit_writer.sv",
    "rtl/tof_regs.sv",
    "rtl/tof_reset_sync.sv",
    "rtl/tof_road_mem.sv",
    "rtl/tof_scrubber.sv",
    "rtl/tof_stamp_counter.sv",
    "rtl/tof_station_mem.sv",
    "rtl/tof_sync.sv",
    "rtl/fedaia_tof.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fedaia_tof_tb",
    "files": [
      "tb/tof_model_pkg.sv",
      "tb/fedaia_tof_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=bist",
      "+test=stamp",
      "+test=directed",
      "+test=window"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tof_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fedaia_tof_func.sdc",
      "constraints/fedaia_tof_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
