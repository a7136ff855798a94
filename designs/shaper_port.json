{
  "top": "shaper_port",
  "files": [
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_2p_256x32.sv",
    "rtl/lib/sram_1p_256x64.sv",
    "rtl/lib/mbist_march.sv",
    "rtl/lib/cfg_link_target.sv",
    "rtl/port/bucket_update.sv",
    "rtl/port/overhead_unit.sv",
    "rtl/port/refill.sv",
    "rtl/port/result_stage.sv",
    "rtl/port/scanner.sv",
    "rtl/port/slot_arbiter.sv",
    "rtl/port/upper_node_bank.sv",
    "rtl/port/leaf_state.sv",
    "rtl/port/port_bist.sv",
    "rtl/port/port_config.sv",
    "rtl/port/shaper_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "shaper_tb",
    "instance": "dut.u_port0",
    "files": [
      "rtl/top/cfg_link_master.sv",
      "rtl/top/oam_link_master.sv",
      "rtl/top/oam_port.sv",
      "rtl/top/reg_core.sv",
      "rtl/top/reg_front_end.sv",
      "rtl/top/time_base.sv",
      "rtl/top/shaper_top.sv",
      "tb/shaper_model_pkg.sv",
      "tb/shaper_bench_pkg.sv",
      "tb/shaper_if.sv",
      "tb/shaper_bench.sv",
      "tb/shaper_tb.sv"
    ],
    "inc": [
      "tb"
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
  "model": "model/shaper_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/shaper_port/config.mk",
    "sdc": [
      "constraints/shaper_port.sdc"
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
