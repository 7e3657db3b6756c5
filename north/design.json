{
  "top": "sylhet_bpu",
  "files": [
    "build/metal/src/rtl/bpu_pkg.sv",
    "build/metal/src/rtl/bpu_sync.sv",
    "build/metal/src/rtl/bpu_clock_gate.sv",
    "build/metal/src/rtl/bpu_ram_128x64.sv",
    "build/metal/src/rtl/bpu_ram_64x64.sv",
    "build/metal/src/rtl/bpu_history.sv",
    "build/metal/src/rtl/bpu_index.sv",
    "build/metal/src/rtl/bpu_table.sv",
    "build/metal/src/rtl/bpu_sum.sv",
    "build/metal/src/rtl/bpu_queue.sv",
    "build/metal/src/rtl/bpu_train.sv",
    "build/metal/src/rtl/bpu_regs.sv",
    "build/metal/src/rtl/sylhet_bpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sylhet_bpu_tb",
    "files": [
      "build/metal/src/model/bpu_model.sv",
      "build/metal/src/tb/sylhet_bpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=meet",
      "+test=flight",
      "+test=reset",
      "+test=regs",
      "+test=saturate",
      "+test=mode",
      "+test=reuse",
      "+test=powerup"
    ]
  },
  "spec": "doc/north.rst",
  "model": "build/metal/src/model/bpu_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/north_settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_predictions_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A case for (partially) TAgged GEometric history length branch prediction, cited in Branch Prediction Is Not A Solved Problem, section Modern branch prediction algorithms",
      "Branch Prediction Is Not A Solved Problem, sections Update latency, History maintenance, Path History and Multi-branch ahead",
      "The IBM z15 High Frequency Mainframe Branch Predictor, section Direction Prediction"
    ]
  }
}
