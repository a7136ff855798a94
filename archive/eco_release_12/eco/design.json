{
  "top": "shaper_top",
  "files": [
    "build/eco/src/rtl/lib/sync_2ff.sv",
    "build/eco/src/rtl/lib/clock_gate.sv",
    "build/eco/src/rtl/lib/sram_2p_256x32.sv",
    "build/eco/src/rtl/lib/sram_1p_256x64.sv",
    "build/eco/src/rtl/lib/mbist_march.sv",
    "build/eco/src/rtl/lib/cfg_link_target.sv",
    "build/eco/src/rtl/port/bucket_update.sv",
    "build/eco/src/rtl/port/overhead_unit.sv",
    "build/eco/src/rtl/port/refill.sv",
    "build/eco/src/rtl/port/result_stage.sv",
    "build/eco/src/rtl/port/scanner.sv",
    "build/eco/src/rtl/port/slot_arbiter.sv",
    "build/eco/src/rtl/port/upper_node_bank.sv",
    "build/eco/src/rtl/port/leaf_state.sv",
    "build/eco/src/rtl/port/port_bist.sv",
    "build/eco/src/rtl/port/port_config.sv",
    "build/eco/src/rtl/port/shaper_port.sv",
    "build/eco/src/rtl/top/cfg_link_master.sv",
    "build/eco/src/rtl/top/oam_link_master.sv",
    "build/eco/src/rtl/top/oam_port.sv",
    "build/eco/src/rtl/top/reg_core.sv",
    "build/eco/src/rtl/top/reg_front_end.sv",
    "build/eco/src/rtl/top/time_base.sv",
    "build/eco/src/rtl/top/shaper_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "mclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shaper_tb",
    "files": [
      "build/eco/src/tb/shaper_model_pkg.sv",
      "build/eco/src/tb/shaper_bench_pkg.sv",
      "build/eco/src/tb/shaper_if.sv",
      "build/eco/src/tb/shaper_bench.sv",
      "build/eco/src/tb/shaper_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_port",
      "+test=saturate",
      "+test=random +seed=1",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=registers",
      "+test=mbist",
      "+test=wrap",
      "+test=hold",
      "+test=wake"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/shaper_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "shaper_port"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/shaper_top/config.mk",
    "sdc": [
      "constraints/shaper_top.sdc"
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
