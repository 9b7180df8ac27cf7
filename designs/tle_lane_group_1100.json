{
  "top": "tle_lane_group",
  "files": [
    "rtl/tle_lane_group.v",
    "rtl/tle_fill_port.v",
    "rtl/tle_swizzle.v",
    "rtl/tle_staging.v",
    "rtl/tle_reader.v",
    "rtl/tle_butterfly.v",
    "rtl/tle_skew.v",
    "rtl/tle_group_regs.v",
    "rtl/tle_ring_node.v",
    "rtl/tle_clock_gate.v",
    "rtl/tle_sync.v",
    "rtl/tle_reset_sync.v",
    "rtl/tle_sram_128x64.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "duranta_tle_tb",
    "files": [
      "rtl/duranta_tle.v",
      "rtl/tle_desc_queue.v",
      "rtl/tle_scheduler.v",
      "rtl/tle_fetch.v",
      "rtl/tle_landing.v",
      "rtl/tle_spine.v",
      "rtl/tle_top_regs.v",
      "rtl/tle_tie.v",
      "rtl/tle_group_gate.v",
      "rtl/tle_sram_64x256.v",
      "models/fakeram7_64x256.v",
      "models/tie_cells.v",
      "tb/tle_tb_pkg.sv",
      "tb/tle_tb_axi_slave.sv",
      "tb/tle_tb_ring_master.sv",
      "tb/tle_tb_scoreboard.sv",
      "tb/duranta_tle_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 6,
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=masks",
      "+test=layouts",
      "+test=errors",
      "+test=ring",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=three_replays",
      "+test=late",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grade1100/tle_lane_group.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}