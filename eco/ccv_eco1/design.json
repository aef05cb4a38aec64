{
  "top": "ccv",
  "files": [
    "build/ccv_eco1/tree/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "jtag_tck",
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
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ccv_tb",
    "files": [
      "build/ccv_eco1/tree/tb/ccv_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/ccv_eco1/tree/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=unique",
      "+test=survivors",
      "+test=topologies",
      "+test=configs",
      "+test=review_cases",
      "+test=special_values",
      "+test=resets",
      "+test=tap_bist",
      "+test=crossings",
      "+test=bist_fault +macro_fault=sram",
      "+test=bist_fault +macro_fault=rf"
    ],
    "defines": {
      "CCV_CASES": "\"build/ccv_eco1/tree/tests/cases/\""
    }
  },
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "spec": "doc/plan.rst",
  "model": "build/ccv_eco1/tree/model/ccv_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/ccv/config.tcl",
    "sdc": [
      "constraints/ccv_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_strip_triangles_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
