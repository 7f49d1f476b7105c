{
  "top": "kells_slice",
  "files": [
    "rtl/common/kells_icg.v",
    "rtl/common/kells_ring.v",
    "rtl/common/kells_sram_256x128.v",
    "rtl/common/kells_sram_256x64.v",
    "rtl/common/kells_sync.v",
    "rtl/slice/kells_bufwr.v",
    "rtl/slice/kells_ctx.v",
    "rtl/slice/kells_infifo.v",
    "rtl/slice/kells_order.v",
    "rtl/slice/kells_reader.v",
    "rtl/slice/kells_slice.v",
    "rtl/slice/kells_slice_regs.v",
    "rtl/slice/kells_tscan.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "kells_slice_tb",
    "files": [
      "tb/kells_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=throughput",
      "+test=hazards",
      "+test=orders",
      "+test=overlap",
      "+test=evict",
      "+test=reset",
      "+test=ring",
      "+verilator+rand+reset+2 +test=reset_min",
      "+test=reset_release",
      "+test=refused_runs",
      "+test=reader_hold",
      "+test=block_limits"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kells_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kells_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
