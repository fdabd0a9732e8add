{
  "top": "usmac",
  "files": [
    "rtl/usmac_pkg.sv",
    "rtl/usmac_clock_gate.sv",
    "rtl/usmac_reset_sync.sv",
    "rtl/usmac_sram_grant.sv",
    "rtl/usmac_sram_bank.sv",
    "rtl/usmac_sram_link.sv",
    "rtl/usmac_sram_flow.sv",
    "rtl/usmac_regs.sv",
    "rtl/usmac_grant_intake.sv",
    "rtl/usmac_grant_sched.sv",
    "rtl/usmac_xbar.sv",
    "rtl/usmac_ingress.sv",
    "rtl/usmac_link_mgr.sv",
    "rtl/usmac_flow_mgr.sv",
    "rtl/usmac_builder.sv",
    "rtl/usmac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "cfg_clk",
      "period_ns": 16.276,
      "target_ns": 16.276
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "usmac_tb",
    "files": [
      "model/usmac_model.sv",
      "tb/usmac_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bonded",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=fill_flow",
      "+test=head_states",
      "+test=short_grants",
      "+test=walk_release",
      "+test=four_flows",
      "+test=late",
      "+test=collision"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/usmac_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/usmac_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
