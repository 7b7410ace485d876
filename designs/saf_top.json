{
  "top": "saf_top",
  "files": [
    "rtl/saf_pkg.sv",
    "rtl/saf_clock_gate.sv",
    "rtl/saf_sram.sv",
    "rtl/saf_sync.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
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
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "saf_top_tb",
    "files": [
      "tb/saf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_idle",
      "+test=stalls",
      "+test=registers",
      "+test=resets",
      "+test=swaps",
      "+test=reset_lengths",
      "+test=refused",
      "+test=unaligned",
      "+test=reset_transfers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/saf_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "sim/fakeram_256x64.sv"
      ]
    },
    {
      "name": "saf_tile"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/saf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 43
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
