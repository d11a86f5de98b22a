{
  "top": "lateen_dfe",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "conv_clk",
      "period_ns": 2.03451,
      "target_ns": 2.03451
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "conv_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lateen_dfe_tb",
    "files": [
      "tb/lateen_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=r1_slow",
      "+test=r1_fast",
      "+test=workload +ppm=-50000",
      "+test=presets_tx_underflow",
      "+test=conv_held_fcw_write",
      "+test=adjacent_fade_commit",
      "+test=review_request_error",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=fades",
      "+test=capture_readback_fade"
    ],
    "defines": {
      "METAL_REV": 3
    }
  },
  "spec": "doc/plan.rst",
  "model": "model/lateen_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/grade_1229.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_conv_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
