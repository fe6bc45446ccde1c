{
  "top": "pb_slice",
  "files": [
    "rtl/common/*.v",
    "rtl/bank/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pb_slice_tb",
    "files": [
      "tb/macros/fakeram_256x128.v",
      "tb/macros/fakeram_256x64.v",
      "tb/macros/fakeregfile_128x64.v",
      "model/pb_model_pkg.sv",
      "tb/pb_bench_pkg.sv",
      "tb/pb_slice_checker.sv",
      "tb/pb_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=settling +then=lengths",
      "+test=pauses",
      "+test=contexts +then=reads_ahead",
      "+test=discard +then=discard_ahead",
      "+test=pools",
      "+test=ecc",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=banks",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pb_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "pb_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pb_slice/config.mk",
    "sdc": [
      "constraints/pb_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
