{
  "top": "saf_tile",
  "files": [
    "rtl/saf_pkg.sv",
    "rtl/saf_clock_gate.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "saf_top_tb",
    "files": [
      "rtl/saf_sram.sv",
      "rtl/saf_sync.sv",
      "rtl/top/*.sv",
      "tb/saf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=reset_idle",
      "+test=stalls",
      "+test=registers",
      "+test=resets",
      "+test=swaps",
      "+test=reset_lengths"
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
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/saf_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
