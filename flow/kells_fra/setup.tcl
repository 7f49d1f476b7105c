# kells_fra: settings of every stage

set design_top kells_fra

# Outline (architecture, "Floorplans"): two rows of slices round a horizontal spine, ceil(N/2)
# below and floor(N/2) above, with N found from the netlist. The die follows from the slice's size,
# with nothing outside the slices, channels and spine.
set block_master kells_slice
set slice_channel 10.368
# Orientations of the west column's slices, bottom and top row. Flipped in x, their dispatch inputs
# (d_*, at x 36 to 111 um of the slice) face east, away from the parsers at the spine's west end,
# so the four port streams run east from the parsers only and never back over them.
set west_column_orientations {MY R180}
set spine_height 64.8
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set block_halo 1.08

# Regions of the spine: {name x0 x1 y0 y1 patterns}, x in shares of the die width, y in shares of
# the spine's height from its south edge, each region taking the registers whose names match and
# their fan-in cones.
# Each parser has a band of its own at the west end, in a row with its ingress pins, so that its
# pipeline runs west to east inside the band and only the four port streams leave the west end
# (layout L5 mixed the four parsers over x 0 to 140 um, and 3,000 nets crossed x = 120 um, 980 of
# them ingress data). The dispatch credits and the hash seed stand east of the bands; the spine
# registers and the tap selects stay free, so that the placer puts them between the parsers and the
# taps. The egress arbiters stand at the midpoint, the egress FIFOs and registers at the east end.
# The spine's outer 5.4 um on each side are left to the tap strips below. Combinational cells follow
# their registers.
set spine_regions {
    {parser0 0.0 0.18 0.0833 0.2917 {u_parser0.*}}
    {parser1 0.0 0.18 0.2917 0.5000 {u_parser1.*}}
    {parser2 0.0 0.18 0.5000 0.7083 {u_parser2.*}}
    {parser3 0.0 0.18 0.7083 0.9167 {u_parser3.*}}
    {dispatch 0.18 0.21 0.0 1.0 {u_dispatch.credit_* u_dispatch.credited* u_dispatch.owner_valid* u_dispatch.priority_port* u_dispatch.dispatch_ready* u_top_regs.seed*}}
    {middle 0.42 0.58 0.0833 0.9167 {u_egress.request* u_egress.owner* u_egress.priority_slice* u_egress.x_grant* u_egress.busy* u_egress.outstanding* u_egress.space* u_egress.x_credit*}}
    {east 0.80 1.0 0.0833 0.9167 {u_egress.fifo* u_egress.out_beat* u_egress.out_valid* u_egress.freed* u_egress.ev_sent*}}
}

# Tap strips: the AND-OR taps that drive a slice's dispatch inputs (d_*) from the four port streams
# stand in a strip of tap_strip um along the spine edge that the slice faces, over the span of those
# pins widened by tap_margin, so that each stream runs once along the spine and its taps reach the
# pins straight
set tap_pins d_*
set tap_strip 5.4
set tap_margin 2.0

# Pins: ingress on the west edge, each port in its parser's band, and egress on the east edge, both
# within the spine's height since no horizontal layer crosses a slice. clk, ring_clk and rst_n at the
# centre of the south edge, with the ring and scan ports on each side of them, all on M7, which
# crosses the middle slice to the spine. Bands are shares of the spine's height.
set pin_groups {
    {left {0.0833 0.2917} {ig0*}}
    {left {0.2917 0.5000} {ig1*}}
    {left {0.5000 0.7083} {ig2*}}
    {left {0.7083 0.9167} {ig3*}}
    {right {0.0 1.0} {eg*}}
}
set south_centre {clk ring_clk rst_n}
set south_sides {ring_in* ring_out* scan_*}
set south_layer M7
set south_pitch 0.64
set pin_layers_across {M5 M7}
# Their input buffers stand in the spine's first rows, straight above each pin (place stage)
set south_buffer_row 1.08
set south_buffer_master BUFx4f_ASAP7_75t_L
set pin_layers_along {M4 M6}

# Supply. M8 and M9 carry power only, so they are covered with straps of the kit's widest M8 and
# M9 wire (2 um) at the spacing that such wires need (1 um): a third of each layer for each net.
# {width spacing pitch offset} in um. The first strap of each pair is VSS: on M9, VSS covers
# x = 1 to 3 and VDD x = 4 to 6, + 6 k um, so that every bump's feed points below lie on straps of
# its own net.
set m5_strap_pitch 5.4
set m6_strap_pitch 5.4
# The first M6 strap of the spine stands this far above the spine's south edge, and the last one
# 4.06 um below its north edge (the spine is 12 pitches high), clear of the slices' pin bands. Tied
# to the die's origin, the straps moved with the slice's height, and a slice 146.34 um high put one
# on the bottom row's edge (182 router shorts with the top's wires to the slice pins).
set m6_strap_clearance 1.053
set m7_strap_pitch 5.4
set m8_straps {2.0 1.0 6.0 1.0}
set m9_straps {2.0 1.0 6.0 1.0}

# Bump sites of the power plan (specification, "Static IR drop"): a checkerboard of about 100 um
# pitch, each site centred on an M9 strap of its own net, named by row (A to D, south to north)
# and column (1 to 7, west to east). Its 16 um pad feeds the three straps of its net under it, at
# nine points: the site's strap and the straps 6 um east and west, each at the site's row and 6 um
# north and south. The sign-off configuration's power sources list the same points.
set bump_layer M9
set bump_reach_x 6.0
set bump_reach_y 6.0
set bump_sites {
    {VDD_A1 VDD 53.0 35} {VSS_A2 VSS 146.0 35} {VDD_A3 VDD 257.0 35} {VSS_A4 VSS 344.0 35}
    {VDD_A5 VDD 455.0 35} {VSS_A6 VSS 548.0 35} {VDD_A7 VDD 653.0 35}
    {VSS_B1 VSS 44.0 135} {VDD_B2 VDD 155.0 135} {VSS_B3 VSS 248.0 135} {VDD_B4 VDD 353.0 135}
    {VSS_B5 VSS 446.0 135} {VDD_B6 VDD 557.0 135} {VSS_B7 VSS 644.0 135}
    {VDD_C1 VDD 53.0 235} {VSS_C2 VSS 146.0 235} {VDD_C3 VDD 257.0 235} {VSS_C4 VSS 344.0 235}
    {VDD_C5 VDD 455.0 235} {VSS_C6 VSS 548.0 235} {VDD_C7 VDD 653.0 235}
    {VSS_D1 VSS 44.0 335} {VDD_D2 VDD 155.0 335} {VSS_D3 VSS 248.0 335} {VDD_D4 VDD 353.0 335}
    {VSS_D5 VSS 446.0 335} {VDD_D6 VDD 557.0 335} {VSS_D7 VSS 644.0 335}
}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Scan chains: chains 0 to 7 on clk and chain 8 on ring_clk, as the ports give. Chain k (clk) runs
# through a share of the top's flops, then slice k's chain 0, for each of the N slices; chains N to 7
# take top flops only. Chain 8 runs through the top's ring flops and every slice's chain 1, in ring
# order.
set scan_clock_chains 8
set scan_band 10.0

# Placement
set place_density 0.50
set max_fanout 32
# Setup repair after legalisation: no copies of gates and no cell moves (flow_repair_setup_in_place),
# so that the spine's west end, where the parsers stand between the slices' pins, gets no more cells
# than the repaired paths need (layout L4 crowded it, and the router then used the slices' pin-access
# band)
set place_setup_repair {-setup_margin 0 -skip_gate_cloning}
# The same repairs again on a global route of the placement (place stage)
set place_route_repair 1

# Clock trees: the slices are sinks whose timing view carries their own insertion delay, so the
# tree places the top's registers at the slices' register arrival, not at their clock pins
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 20
set clock_cluster_size 24
set clock_cluster_diameter 40
set balance_budget 15
set clock_block_delay_buffer BUFx4_ASAP7_75t_SL
# The SDC's late OCV derate, which the slices' un-derated clock tree paths take at the top
set late_derate 1.05

# No crosstalk repair (flow_repair_settings): at the global route of layout L5 it added 12,268
# buffers on 10,659 spine nets, which no limit asks for, and with them 3,701 gcell edges over the
# reduced capacity. Slew, load and fanout limits are repaired as before.
set crosstalk_repair 0
# The scan enable is a port under case analysis in the functional mode, which repair_design leaves
# unbuffered unless told; layout L5 had its buffer tree only from the crosstalk repair
set repair_case_ports 1
# Its slew is repaired with the port freed from the case analysis (flow_repair_design)
set repair_free_ports {scan_en}
# Each egress output gets a port buffer: the tkeep and tlast outputs come from gates (held low
# without valid), and the sign-off's electrical check wants a buffer or pad at each port that
# switches; layout L5 had them only from the crosstalk repair
set output_port_buffers {{eg*} BUFx4f_ASAP7_75t_L}

# Repair after the tree and after the global route
set setup_margin 10
set hold_margin 10

# Global and detailed route
set route_adjustment 0.25
set route_iterations 64
set route_time_limit 2400

# Fillers after the route: plain fillers only, since decap cells placed over routed wires can break
# their spacing
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
