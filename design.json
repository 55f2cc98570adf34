{
  "top": "sqm",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "host_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "fe_clk", "period_ns": 61.09, "target_ns": 61.09},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fe_rst_n", "active": "low", "sync": false},
    {"port": "host_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sqm_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=below",
      "+test=above",
      "+test=dump25",
      "+test=all12",
      "+test=backpressure",
      "+test=core_reset",
      "+test=host_reset_in",
      "+test=host_reset_out",
      "+test=fe_reset",
      "+test=malformed",
      "+test=held_dump"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sqm_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/sqm_grade_140.sdc", "constraints/sqm_func.sdc"]},
  "goal": {"figure": "bench_hop_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
