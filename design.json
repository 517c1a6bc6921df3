{
  "top": "monreale_dmc",
  "files": [
    "rtl/dmc_clock_gate.sv",
    "rtl/dmc_reset_sync.sv",
    "rtl/dmc_sram_1024x32.sv",
    "rtl/dmc_sram_512x64.sv",
    "rtl/dmc_table_capture.sv",
    "rtl/dmc_table_engine.sv",
    "rtl/dmc_axil_slave.sv",
    "rtl/dmc_axil_status.sv",
    "rtl/dmc_axil_port.sv",
    "rtl/dmc_read_mux.sv",
    "rtl/dmc_grid_regfile.sv",
    "rtl/dmc_lane_knot_search.sv",
    "rtl/dmc_lane_blend.sv",
    "rtl/dmc_lane_round_add.sv",
    "rtl/dmc_lane.sv",
    "rtl/dmc_line_sequencer.sv",
    "rtl/monreale_dmc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 9.43, "target_ns": 9.43},
    {"port": "s_axil_aclk", "period_ns": 18.86, "target_ns": 18.86}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "s_axil_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "monreale_dmc_tb",
    "files": ["model/dmc_model_pkg.sv", "tb/dmc_regfile_check_pkg.sv", "tb/dmc_status_check_pkg.sv", "tb/monreale_dmc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2",
      "+test=tables +seed=3",
      "+test=dr1 +seed=4",
      "+test=dr2_dr3 +seed=5",
      "+test=dr4_dr5 +seed=6",
      "+test=errors +seed=7",
      "+test=registers +seed=8",
      "+test=unlocked +seed=9",
      "+test=grid_collision +seed=10",
      "+test=short_line +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dmc_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_mpixels_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
