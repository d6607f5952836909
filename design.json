{
  "top": "pingo_gse",
  "files": [
    "rtl/*.v"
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
    "top": "pingo_gse_tb",
    "files": [
      "tb/pingo_gse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=distance",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=load_swap",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=aging",
      "+test=stream_end"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/walker.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "pingo_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pingo_gse/setup.tcl",
    "sdc": [
      "constraints/pingo_gse.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_elements_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
