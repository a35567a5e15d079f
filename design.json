{
  "top": "huaihe_vrf",
  "files": [
    "rtl/common/*.sv",
    "rtl/mask/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    }
  ],
  "bench": {
    "top": "huaihe_vrf_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazard",
      "+test=ops",
      "+test=mask",
      "+test=permute",
      "+test=parity",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=latency"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vrf_model.py",
  "macros": [
    "fakeregfile_32x46",
    "vrf_slice",
    "vrf_mask"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/huaihe_vrf/config.mk",
    "sdc": [
      "flow/constraints/huaihe_vrf.func.sdc",
      "flow/constraints/huaihe_vrf.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_operand_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SPARC64 VIIIfx presentation (Fujitsu, 2010)"
    ]
  }
}
