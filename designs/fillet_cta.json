{
  "top": "fillet_cta",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "defines": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fillet_cta_tb",
    "files": [
      "model/cta_ref.sv",
      "tb/cta_fb_model.sv",
      "tb/cta_l2_driver.sv",
      "tb/cta_mmu_driver.sv",
      "tb/cta_apb_driver.sv",
      "tb/fillet_cta_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=3",
      "+test=random +seed=10",
      "+test=random +seed=35",
      "+test=pool",
      "+test=resets",
      "+test=review",
      "+test=zero",
      "+test=stream",
      "+test=rates"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cta_ref.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
