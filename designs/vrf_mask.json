{
  "top": "vrf_mask",
  "files": [
    "rtl/common/*.sv",
    "rtl/mask/*.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "hs_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "ring_hs_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "huaihe_vrf_tb",
    "files": [
      "rtl/slice/*.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "instance": "dut.u_mask",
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
  "spec": "doc/plan.rst",
  "model": "model/vrf_model.py",
  "macros": ["fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {
    "config": "flow/vrf_mask/config.mk",
    "sdc": [
      "flow/constraints/vrf_mask.func.sdc",
      "flow/constraints/vrf_mask.shift.sdc"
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
