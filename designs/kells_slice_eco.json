{
  "top": "kells_slice",
  "files": [
    "build/eco/src/rtl/common/kells_icg.v",
    "build/eco/src/rtl/common/kells_ring.v",
    "build/eco/src/rtl/common/kells_sram_256x128.v",
    "build/eco/src/rtl/common/kells_sram_256x64.v",
    "build/eco/src/rtl/common/kells_sync.v",
    "build/eco/src/rtl/slice/kells_bufwr.v",
    "build/eco/src/rtl/slice/kells_ctx.v",
    "build/eco/src/rtl/slice/kells_infifo.v",
    "build/eco/src/rtl/slice/kells_order.v",
    "build/eco/src/rtl/slice/kells_reader.v",
    "build/eco/src/rtl/slice/kells_slice.v",
    "build/eco/src/rtl/slice/kells_slice_regs.v",
    "build/eco/src/rtl/slice/kells_tscan.v"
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
      "build/eco/src/tb/kells_slice_tb.sv"
    ],
    "inc": [
      "build/eco/src"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=throughput",
      "+test=hazards",
      "+test=orders",
      "+test=eco_overlap",
      "+test=evict",
      "+test=reset",
      "+test=ring",
      "+verilator+rand+reset+2 +test=reset_min",
      "+test=reset_release",
      "+test=refused_runs",
      "+test=eco_reader_hold",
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
