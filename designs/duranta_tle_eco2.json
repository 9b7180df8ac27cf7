{
  "top": "duranta_tle",
  "files": [
    "build/eco2/src/rtl/duranta_tle.v",
    "build/eco2/src/rtl/tle_desc_queue.v",
    "build/eco2/src/rtl/tle_scheduler.v",
    "build/eco2/src/rtl/tle_fetch.v",
    "build/eco2/src/rtl/tle_landing.v",
    "build/eco2/src/rtl/tle_spine.v",
    "build/eco2/src/rtl/tle_top_regs.v",
    "build/eco2/src/rtl/tle_tie.v",
    "build/eco2/src/rtl/tle_group_gate.v",
    "build/eco2/src/rtl/tle_sram_64x256.v",
    "build/eco2/src/rtl/tle_lane_group.v",
    "build/eco2/src/rtl/tle_fill_port.v",
    "build/eco2/src/rtl/tle_swizzle.v",
    "build/eco2/src/rtl/tle_staging.v",
    "build/eco2/src/rtl/tle_reader.v",
    "build/eco2/src/rtl/tle_butterfly.v",
    "build/eco2/src/rtl/tle_skew.v",
    "build/eco2/src/rtl/tle_group_regs.v",
    "build/eco2/src/rtl/tle_ring_node.v",
    "build/eco2/src/rtl/tle_clock_gate.v",
    "build/eco2/src/rtl/tle_sync.v",
    "build/eco2/src/rtl/tle_reset_sync.v",
    "build/eco2/src/rtl/tle_sram_128x64.v"
  ],
  "inc": [
    "build/eco2/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco2/src/tb/tle_tb_pkg.sv",
      "build/eco2/src/tb/tle_tb_axi_slave.sv",
      "build/eco2/src/tb/tle_tb_ring_master.sv",
      "build/eco2/src/tb/tle_tb_scoreboard.sv",
      "build/eco2/src/tb/duranta_tle_tb.sv"
    ],
    "inc": [
      "build/eco2/src/rtl"
    ],
    "data": [],
    "seconds": 6,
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
    "fakeram7_64x256",
    "fakeram7_128x64",
    "tle_lane_group"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/eco1/duranta_tle.func.sdc"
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
