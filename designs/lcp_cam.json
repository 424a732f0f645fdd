{
  "top": "lcp_cam",
  "files": [
    "rtl/common/*.sv",
    "rtl/cam/*.sv"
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
    "top": "lcp_cam_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/lcp_cam_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lcp_cam/*"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=frames",
      "+test=ring",
      "+test=resets +sram_stuck=a3",
      "+test=alias +sram_alias=5d5c9a13",
      "+test=window",
      "+test=restart +sram_stuck=a3",
      "+test=fall_edge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lcp_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lcp_cam/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_points_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
