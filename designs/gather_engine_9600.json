{
  "top": "gather_engine",
  "files": [
    "build/source_rev2/rtl/gather_pkg.sv",
    "build/source_rev2/rtl/sram_256x128.sv",
    "build/source_rev2/rtl/sram_64x256.sv",
    "build/source_rev2/rtl/clock_gate.sv",
    "build/source_rev2/rtl/reset_sync.sv",
    "build/source_rev2/rtl/sorting_network.sv",
    "build/source_rev2/rtl/block_merger.sv",
    "build/source_rev2/rtl/batch_sorter.sv",
    "build/source_rev2/rtl/offset_fetcher.sv",
    "build/source_rev2/rtl/byte_fetcher.sv",
    "build/source_rev2/rtl/byte_rotator.sv",
    "build/source_rev2/rtl/compactor.sv",
    "build/source_rev2/rtl/reorder_buffer.sv",
    "build/source_rev2/rtl/csr_block.sv",
    "build/source_rev2/rtl/engine_control.sv",
    "build/source_rev2/rtl/gather_engine.sv"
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
      "build/source_rev2/model/gather_model.sv",
      "build/source_rev2/tb/batch_check.sv",
      "build/source_rev2/tb/gather_engine_tb.sv"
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
      "+test=idle",
      "+test=status_clear"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/source_rev2/model/gather_model.sv",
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
