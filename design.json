{
  "top": "hse",
  "files": [
    "rtl/hse_pkg.sv",
    "rtl/hse_clock_gate.sv",
    "rtl/hse_lane_carry_save.sv",
    "rtl/hse_lane_depth_min.sv",
    "rtl/hse_lane_plane.sv",
    "rtl/hse_lane_skid.sv",
    "rtl/hse_lane.sv",
    "rtl/hse_sync.sv",
    "rtl/hse_sram_256x64.sv",
    "rtl/hse_sram_128x64.sv",
    "rtl/hse_fifo.sv",
    "rtl/hse_reset.sv",
    "rtl/hse_reset_tap.sv",
    "rtl/hse_axi_clock.sv",
    "rtl/hse_regs.sv",
    "rtl/hse_status.sv",
    "rtl/hse_intake.sv",
    "rtl/hse_record_bank.sv",
    "rtl/hse_feeder.sv",
    "rtl/hse_collector.sv",
    "rtl/hse_sched_queue.sv",
    "rtl/hse_sched_stack.sv",
    "rtl/hse_sched.sv",
    "rtl/hse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hse_tb",
    "files": [
      "tb/hse_tb_setup.sv",
      "tb/hse_tb_links.sv",
      "tb/hse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +case=random_1 +seed=1",
      "+test=random +case=random_2 +seed=2",
      "+test=same_tile",
      "+test=backpressure",
      "+test=window",
      "+test=window_pause",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=axi +phase=0",
      "+test=axi +phase=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hse_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "hse_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hse/config.mk",
    "sdc": [
      "constraints/hse.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clocks_per_tile",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
