+incdir+.
rtl/common/kells_icg.v
rtl/common/kells_ring.v
rtl/common/kells_sram_256x128.v
rtl/common/kells_sram_256x64.v
rtl/common/kells_sync.v
rtl/slice/kells_bufwr.v
rtl/slice/kells_ctx.v
rtl/slice/kells_infifo.v
rtl/slice/kells_order.v
rtl/slice/kells_reader.v
rtl/slice/kells_slice.v
rtl/slice/kells_slice_regs.v
rtl/slice/kells_tscan.v
rtl/top/kells_dispatch.v
rtl/top/kells_egress.v
rtl/top/kells_fra.v
rtl/top/kells_parser.v
rtl/top/kells_reset_sync.v
rtl/top/kells_top_regs.v
tb/models/ICGx2_ASAP7_75t_L.v
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tb/kells_fra_tb.sv
