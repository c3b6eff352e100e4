{
  "top": "adccal_lane",
  "files": [
    "rtl/cdc_sync.v",
    "rtl/reset_sync.v",
    "rtl/clk_gate.v",
    "rtl/lane_*.v",
    "rtl/adccal_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "lclk",
      "period_ns": 1.882352,
      "target_ns": 1.882352
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lane_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "adccal_tb",
    "files": [
      "rtl/align_ctrl.v",
      "rtl/out_bus.v",
      "rtl/acc_*.v",
      "rtl/upd_engine.v",
      "rtl/apb_regs.v",
      "rtl/ram_*.v",
      "rtl/adccal.v",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/adccal_lane.cfg.tcl",
    "sdc": [
      "constraints/adccal_lane.func.sdc"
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
