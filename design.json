{
  "top": "ccv",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.709, "target_ns": 0.709},
    {"port": "jtag_tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "jtag_trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ccv_tb",
    "files": ["tb/ccv_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=unique",
      "+test=survivors",
      "+test=topologies",
      "+test=configs +power_up +verilator+rand+reset+2 +verilator+seed+5",
      "+test=review_cases",
      "+test=special_values",
      "+test=resets",
      "+test=tap_bist",
      "+test=crossings",
      "+test=bist_fault +macro_fault=sram",
      "+test=bist_fault +macro_fault=rf"
    ]
  },
  "macros": ["fakeregfile_64x64", "fakeram_256x128"],
  "spec": "doc/plan.rst",
  "model": "model/ccv_model.py",
  "platform": "asap7",
  "flow": {"config": "flow/ccv/config.tcl", "sdc": ["constraints/ccv_func.sdc"]},
  "goal": {"figure": "bench_strip_triangles_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
