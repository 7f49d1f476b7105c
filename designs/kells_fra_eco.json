{
  "top": "kells_fra",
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
    "build/eco/src/rtl/slice/kells_tscan.v",
    "build/eco/src/rtl/top/kells_dispatch.v",
    "build/eco/src/rtl/top/kells_egress.v",
    "build/eco/src/rtl/top/kells_fra.v",
    "build/eco/src/rtl/top/kells_parser.v",
    "build/eco/src/rtl/top/kells_reset_sync.v",
    "build/eco/src/rtl/top/kells_top_regs.v"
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kells_fra_tb",
    "files": [
      "build/eco/src/tb/kells_fra_tb.sv"
    ],
    "inc": [
      "build/eco/src"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=latency",
      "+test=eco_orders",
      "+test=tunnels",
      "+test=exhaust",
      "+test=timeout",
      "+test=eco_review",
      "+test=reset",
      "+test=ring",
      "+verilator+rand+reset+2 +test=reset_min",
      "+test=reset_release"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kells_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "kells_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kells_fra_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
