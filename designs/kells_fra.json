{
  "top": "kells_fra",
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
    "rtl/slice/kells_tscan.v",
    "rtl/top/kells_dispatch.v",
    "rtl/top/kells_egress.v",
    "rtl/top/kells_fra.v",
    "rtl/top/kells_parser.v",
    "rtl/top/kells_reset_sync.v",
    "rtl/top/kells_top_regs.v"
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
      "tb/kells_fra_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=latency",
      "+test=orders",
      "+test=tunnels",
      "+test=exhaust",
      "+test=timeout",
      "+test=review",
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
