{
  "top": "rdo_estimator",
  "files": [
    "build/eco1/src/rtl/rdo_clock_gate.sv",
    "build/eco1/src/rtl/rdo_sram_bank.sv",
    "build/eco1/src/rtl/rdo_config.sv",
    "build/eco1/src/rtl/rdo_ingest.sv",
    "build/eco1/src/rtl/rdo_read_sequencer.sv",
    "build/eco1/src/rtl/rdo_scan_network.sv",
    "build/eco1/src/rtl/rdo_lane_params.sv",
    "build/eco1/src/rtl/rdo_lane.sv",
    "build/eco1/src/rtl/rdo_reduction.sv",
    "build/eco1/src/rtl/rdo_cost.sv",
    "build/eco1/src/rtl/rdo_result_queue.sv",
    "build/eco1/src/rtl/rdo_estimator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "rdo_estimator_tb",
    "files": [
      "build/eco1/src/tb/rdo_estimator_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=neighbours",
      "+test=latency",
      "+test=backpressure",
      "+test=errors",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=reprogram",
      "+test=clear",
      "+test=ranking",
      "+test=extremes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/model/rdo_model.c",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rdo_estimator_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_candidate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A hardware JPEG decoder (thesis), section on Huffman coding"
    ]
  }
}
