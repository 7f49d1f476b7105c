# kells_slice: settings of every stage

set design_top kells_slice

# Outline (architecture, "Floorplans")
set utilization 0.52
set aspect 1.5
# Height in pairs of rows and width on the site, M5 and M7 grids, so that mirrored copies stay on track
set height_step 0.54
set width_step 1.728
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
# The outline froze with the RTL at the 52 % sizing of commit 82bb839's netlist (the specification's
# limit is 34,110 um2). Later RTL changes raise the utilization inside it.
set frozen_outline {226.368 150.66}

# South band, west to east. Each SRAM's pins lie on its west edge (M4), or on its east edge when
# mirrored (MY), and face a channel; back-to-back pairs stand 2.16 um apart, which the row halo covers.
# Channels share out the width left over in proportion.
set macro_row {
    {macro *u_ctx.u_way0.* MY}
    {channel 18}
    {macro *u_ctx.u_way1.* R0}
    {gap 2.16}
    {macro *u_order.u_pool.* MY}
    {channel 12}
    {macro *u_bufwr.u_bank0.* R0}
    {gap 2.16}
    {macro *u_bufwr.u_bank1.* MY}
    {channel 18}
    {macro *u_bufwr.u_bank2.* R0}
    {gap 2.16}
    {macro *u_bufwr.u_bank3.* MY}
    {channel 10}
}
set macro_halo 1.08
set min_pin_channel 10.0
set back_to_back {2.0 4.0}

# Pins, all on the north (spine) edge, as shares of its length: ring, reset and scan over the
# context ways, dispatch over the input FIFO and writer, egress over the reader.
# clk sits at the middle of the edge.
set pin_groups {
    {top 0.02 0.15 {ring_clk rst ring_rst slice_id* ring_in* ring_out* scan_*}}
    {top 0.16 0.49 {d_*}}
    {top 0.51 0.98 {x_*}}
}
set clock_pin clk
set pin_layer_across M5
set pin_layer_along M4
set pin_band 0.3
set pin_band_cover {M6}
set pin_band_clearance 0.1

# Supply straps
set m5_strap_pitch 5.4
set m6_strap_pitch 5.4

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Scan chains: {scan in, scan out, clock}
set scan_chains {
    {scan_in[0] scan_out[0] clk}
    {scan_in[1] scan_out[1] ring_clk}
}
set scan_band 10.0
# After the tree is built, each window of this many flops along a chain is put in order of falling
# clock arrival (clock stage). The storage behind its own clock gates left a third of the scan
# inputs under the hold margin in plain order (layout trial T1: 5,606 of 12,646); windows of 8, 24
# and 64 left 4,222, 2,893 and 2,219, for 46.5, 52.8 and 69.3 mm of chain against 31.0 mm.
set scan_window 24
# The scan outputs get a port buffer each: a chain's last flop also drives logic, and sign-off's
# electrical check wants a buffer between a switching port and logic (layout trial T2: scan_out[1]
# sat on u_ring.ring_out[1]'s output with an inverter)
set output_port_buffers {{scan_out*} BUFx4f_ASAP7_75t_L}

# Placement
set place_density 0.60
# Sites of padding on each side of an input port buffer (a BUFx2 is 6 sites wide)
set port_buffer_padding 4
set max_fanout 32

# Clock trees: SLVT buffers keep the slice's insertion within its 250 ps share
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 40
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_sram_buffer BUFx4_ASAP7_75t_SL

# Repair after the tree and after the global route
set setup_margin 10
set hold_margin 10
# Hold repair on the routed and extracted layout keeps 6 ps. The global route's repair leaves most
# scan-in paths at the 10 ps margin, and routing takes a few ps off some of them: a 10 ps margin
# there put 1,677 delay cells on scan-in paths for 17 endpoints at 6.4 ps (L24's first build), 0.5
# points of utilization. The constraints hold 8 ps of hold uncertainty besides this margin, and
# flat timing judges hold across the levels.
set routed_hold_margin 6

# Global and detailed route
set route_adjustment 0.25
set route_iterations 64
set route_time_limit 2400

# Fillers after the route: plain fillers only, since decap cells placed over routed wires can break
# their spacing
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
