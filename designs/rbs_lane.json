{
  "top": "rbs_lane",
  "files": ["rtl/pkg/rbs_lane_pkg.sv", "rtl/common/*.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 8.51, "target_ns": 8.51}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {"top": "rbs_lane_tb", "files": ["tb/rbs_lane_tb.sv"], "data": ["tests/cases"], "seconds": 1, "plusargs": ["+test=workload", "+test=bubbles", "+test=commit", "+test=memory", "+test=reset", "+test=framing", "+test=disable", "+test=mbist", "+test=extremes"]},
  "spec": "doc/interface.rst",
  "model": "model/rbs_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/rbs_lane/config.mk", "sdc": ["constraints/rbs_lane.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
