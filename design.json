{
  "top": "sitges_trp",
  "files": [
    "rtl/trp_sync.sv",
    "rtl/trp_reset_sync.sv",
    "rtl/trp_clock_gate.sv",
    "rtl/trp_sram_2p.sv",
    "rtl/trp_raw_pipe.sv",
    "rtl/trp_ingress.sv",
    "rtl/trp_object_table.sv",
    "rtl/trp_cost.sv",
    "rtl/trp_window.sv",
    "rtl/trp_match.sv",
    "rtl/trp_fit.sv",
    "rtl/trp_calendar.sv",
    "rtl/trp_valve_drain.sv",
    "rtl/trp_track_table.sv",
    "rtl/trp_metal_rev.sv",
    "rtl/trp_regs.sv",
    "rtl/trp_axi_bridge.sv",
    "rtl/sitges_trp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.0,
      "target_ns": 7.0
    },
    {
      "port": "axi_clk",
      "period_ns": 14.0,
      "target_ns": 14.0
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
    "top": "sitges_trp_tb",
    "files": [
      "tb/trp_port_monitor.sv",
      "build/bench/sitges_trp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=late_horizon",
      "+test=burst +case=burst_d6",
      "+test=wrap",
      "+test=gaps",
      "+test=stall",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_offsets",
      "+test=track_race",
      "+test=collisions +then=min_width"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trp_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sitges_trp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_objects_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
