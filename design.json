{
  "top": "asd_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/asd_ahb.sv",
    "rtl/asd_cdc.sv",
    "rtl/asd_regs.sv",
    "rtl/asd_input.sv",
    "rtl/asd_mean_mem.sv",
    "rtl/asd_pixel_buf.sv",
    "rtl/asd_coef_mem.sv",
    "rtl/asd_seq.sv",
    "rtl/asd_bcast.sv",
    "rtl/asd_lane.sv",
    "rtl/asd_norm.sv",
    "rtl/asd_compare.sv",
    "rtl/asd_output.sv",
    "rtl/asd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "hclk", "period_ns": 16.0, "target_ns": 16.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "asd_tb",
    "files": ["tb/asd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=line_rate",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both +seed=3",
      "+test=disable",
      "+test=config_busy",
      "+test=clip",
      "+test=coef_halves",
      "+test=framing",
      "+test=partial"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/asd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "group_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
