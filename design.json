{
  "top": "dot_id_decoder",
  "files": [
    "rtl/dot_id_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/cfg_port.sv",
    "rtl/cfg_bridge.sv",
    "rtl/cfg_regs.sv",
    "rtl/dot_ingress.sv",
    "rtl/rectifier.sv",
    "rtl/row_binner.sv",
    "rtl/dot_store.sv",
    "rtl/constellation_builder.sv",
    "rtl/score_issue.sv",
    "rtl/score_lane.sv",
    "rtl/candidate_merge.sv",
    "rtl/relaxation.sv",
    "rtl/claim_bitmap.sv",
    "rtl/dot_egress.sv",
    "rtl/dot_id_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "reg_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dot_id_decoder_tb",
    "files": ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v", "tb/models/sky130_fd_sc_hd__sdlclkp_1.v", "tb/dot_id_decoder_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=store",
      "+test=frames",
      "+test=claims",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=test_mode",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dot_id_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "score_throughput", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
