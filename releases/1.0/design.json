{
  "top": "peace_lpe",
  "files": [
    "rtl/lpe_pkg.sv",
    "rtl/lpe_accumulator_ram.sv",
    "releases/1.1/lpe_apb_regs.sv",
    "rtl/lpe_clock_gate.sv",
    "releases/1.0/lpe_command.sv",
    "releases/1.2/lpe_history_lane.sv",
    "rtl/lpe_history_ram.sv",
    "releases/1.2/lpe_ingress_lane.sv",
    "releases/1.2/lpe_lane_aligner.sv",
    "rtl/lpe_pair_engine.sv",
    "releases/1.1/lpe_reset_sync.sv",
    "releases/1.2/lpe_sequencer.sv",
    "rtl/lpe_sync.sv",
    "releases/1.1/peace_lpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "peace_lpe_tb",
    "files": [
      "tb/peace_lpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "releases/1.0/tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=releases/1.0/tests/cases",
      "+test=registers +cases=releases/1.0/tests/cases",
      "+test=windows +cases=releases/1.0/tests/cases",
      "+test=capture +cases=releases/1.0/tests/cases",
      "+test=commands +cases=releases/1.0/tests/cases",
      "+test=reset_start +cases=releases/1.0/tests/cases",
      "+test=reset_bin +cases=releases/1.0/tests/cases",
      "+test=reset_traffic +cases=releases/1.0/tests/cases",
      "+test=reset_random +cases=releases/1.0/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "releases/1.0/model/peace_lpe_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/peace_lpe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": 640
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}