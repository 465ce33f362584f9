{
  "top": "isere_spp",
  "files": [
    "rtl/spp_sram_256x32.sv",
    "rtl/spp_sram_256x34.sv",
    "rtl/spp_sram_256x64.sv",
    "rtl/spp_clock_gate.sv",
    "rtl/spp_table_clear.sv",
    "rtl/spp_access_in.sv",
    "rtl/spp_evict_in.sv",
    "rtl/spp_signature_table.sv",
    "rtl/spp_pattern_table.sv",
    "rtl/spp_lookahead.sv",
    "rtl/spp_weight_table.sv",
    "rtl/spp_perceptron.sv",
    "rtl/spp_filter_history.sv",
    "rtl/spp_issue_queue.sv",
    "rtl/spp_axi_regs.sv",
    "rtl/isere_spp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "isere_spp_tb",
    "files": [
      "model/spp_model_pkg.sv",
      "tb/isere_spp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=backpressure",
      "+test=boundary",
      "+test=saturation",
      "+test=thresholds",
      "+test=axi",
      "+test=latency",
      "+test=review",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/spp_model_pkg.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_evaluations_per_access",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Effective Separation of Miss-Predicted Branch Instructions Using Perceptron Branch Predictor"
    ]
  }
}
