{
  "top": "lcp_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/cam/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lcp_top_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/lcp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lcp_top/*"
    ],
    "seconds": 33,
    "plusargs": [
      "+test=ingress",
      "+test=mbist",
      "+test=tap",
      "+test=drain",
      "+test=drain_abort",
      "+test=drain_rerun +sram_stuck=c6",
      "+test=precision",
      "+test=resets",
      "+test=ring",
      "+test=mbist_fault +sram_stuck=5a",
      "+test=drain_restart +sram_stuck=93",
      "+test=mbist_frame_end"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lcp_model.py",
  "macros": [
    "lcp_cam",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lcp_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_points_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
