{
  "top": "adccal",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "lclk0",
      "period_ns": 1.882352,
      "target_ns": 1.882352
    },
    {
      "port": "lclk1",
      "period_ns": 1.882352,
      "target_ns": 1.882352
    },
    {
      "port": "lclk2",
      "period_ns": 1.882352,
      "target_ns": 1.882352
    },
    {
      "port": "lclk3",
      "period_ns": 1.882352,
      "target_ns": 1.882352
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lane0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "adccal_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=skew",
      "+test=drift_early",
      "+test=reset_lane +seed=3",
      "+test=reset_core +seed=5",
      "+test=reset_all +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_all +seed=2 +verilator+rand+reset+2 +verilator+seed+22",
      "+test=reset_all +seed=3 +verilator+rand+reset+2 +verilator+seed+33",
      "+test=apb",
      "+test=window",
      "+test=rejoin +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/adccal_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "adccal_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/adccal.cfg.tcl",
    "sdc": [
      "constraints/adccal.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
