{
  "top": "manakin_rsp",
  "files": [
    "rtl/kit/sky130/*.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
      "active": "low"
    }
  ],
  "bench": {
    "top": "manakin_rsp_tb",
    "files": [
      "tb/manakin_rsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_access",
      "+test=pairing",
      "+test=cfar_edges",
      "+test=truncation",
      "+test=markers",
      "+test=overflow",
      "+test=empty",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rsp_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/manakin_rsp_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Waveform Design with Dual Ramp-Sequence for High-Resolution Range-Velocity FMCW Radar, Section II"
    ]
  }
}
