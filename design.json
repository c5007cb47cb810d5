{
  "top": "hayange_dpp",
  "files": [
    "rtl/dpp_pkg.sv",
    "rtl/dpp_clock_gate.sv",
    "rtl/dpp_reset_sync.sv",
    "rtl/dpp_score_rf.sv",
    "rtl/dpp_occluder_ram.sv",
    "rtl/dpp_depth_ram.sv",
    "rtl/dpp_input.sv",
    "rtl/dpp_control.sv",
    "rtl/dpp_scorer.sv",
    "rtl/dpp_rank.sv",
    "rtl/dpp_occluder_store.sv",
    "rtl/dpp_raster.sv",
    "rtl/dpp_depth_store.sv",
    "rtl/dpp_tester.sv",
    "rtl/dpp_verdict.sv",
    "rtl/hayange_dpp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hayange_dpp_tb",
    "files": [
      "tb/dpp_model_pkg.sv",
      "tb/hayange_dpp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=backpressure +seed=3",
      "+test=reset_mid +seed=4",
      "+test=reset_min +seed=5",
      "+test=config +seed=6",
      "+test=edges +seed=7",
      "+test=geometry +seed=8",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=backpressure +seed=13",
      "+test=reset_min +seed=14"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dpp_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hayange_dpp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_test_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
