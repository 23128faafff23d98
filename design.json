{
  "top": "flm",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.688,
      "target_ns": 9.688
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "flm_tb",
    "files": [
      "model/flm_model.sv",
      "tb/flm_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=mac",
      "+test=store",
      "+test=cutoff",
      "+test=errors",
      "+test=sync",
      "+test=registers",
      "+test=switch"
    ]
  },
  "spec": [
    "doc/plan.rst",
    "doc/interface.rst"
  ],
  "model": "model/flm_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/flm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chip_interval_cycles",
    "claimed": 84
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
