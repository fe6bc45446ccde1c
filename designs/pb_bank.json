{
  "top": "pb_bank",
  "files": [
    "rtl/common/pb_sync.v",
    "rtl/common/pb_clock_gate.v",
    "rtl/common/pb_sram_256x128.v",
    "rtl/common/pb_sram_256x64.v",
    "rtl/common/pb_regfile_128x64.v",
    "rtl/common/pb_ring_node.v",
    "rtl/common/pb_bank_node.v",
    "rtl/bank/pb_ecc_code.v",
    "rtl/bank/pb_ecc_encode.v",
    "rtl/bank/pb_ecc_correct.v",
    "rtl/bank/pb_bank_command.v",
    "rtl/bank/pb_bank_free_list.v",
    "rtl/bank/pb_bank_link.v",
    "rtl/bank/pb_bank_station.v",
    "rtl/bank/pb_bank.v"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "cfg_core_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pb_slice_tb",
    "files": [
      "rtl/common/pb_reset_sync.v",
      "rtl/common/pb_top_node.v",
      "rtl/top/*.v",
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
    "instance": "dut.u_bank_0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pb_bank/config.mk",
    "sdc": [
      "constraints/pb_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
