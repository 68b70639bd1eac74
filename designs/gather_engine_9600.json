{
  "top": "gather_engine",
  "files": [
    "rtl/gather_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sorting_network.sv",
    "rtl/block_merger.sv",
    "rtl/batch_sorter.sv",
    "rtl/offset_fetcher.sv",
    "rtl/byte_fetcher.sv",
    "rtl/byte_rotator.sv",
    "rtl/compactor.sv",
    "rtl/reorder_buffer.sv",
    "rtl/csr_block.sv",
    "rtl/engine_control.sv",
    "rtl/gather_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gather_engine_tb",
    "files": [
      "model/gather_model.sv",
      "tb/batch_check.sv",
      "tb/gather_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=errors",
      "+test=backpressure",
      "+test=column",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_both",
      "+test=reset_min",
      "+test=latency",
      "+test=idle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gather_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "rows_per_kcycle_at_64_tags",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
