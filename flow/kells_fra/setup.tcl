# kells_fra: settings of every stage

set design_top kells_fra

# Outline (architecture, "Floorplans"): two rows of four slices round a horizontal spine. The die
# follows from the slice's size, with nothing outside the slices, channels and spine.
set block_master kells_slice
set slice_channel 10.368
set spine_height 64.8
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set block_halo 1.08

# Slices by index: row 0 (south, upright) west to east, row 1 (north, mirrored about x so that its
# pins face the spine) east to west, in ring order
set slice_places {
    0 {0 0 R0}
    1 {0 1 R0}
    2 {0 2 R0}
    3 {0 3 R0}
    4 {1 3 MX}
    5 {1 2 MX}
    6 {1 1 MX}
    7 {1 0 MX}
}

# Pins: ingress on the west and egress on the east edge, both within the spine's height since no
# horizontal layer crosses a slice; ring, clocks, reset and scan in the middle channel of the south edge
set pin_groups {
    {left spine {ig*}}
    {right spine {eg*}}
    {bottom middle {clk ring_clk rst_n ring_in* ring_out* scan_*}}
}
set pin_layers_across {M5 M7}
set pin_layers_along {M4 M6}

# Supply
set m5_strap_pitch 5.4
set m6_strap_pitch 5.4

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Scan chains: chain k (clk) runs through a share of the top's flops, then slice k's chain 0;
# chain 8 (ring_clk) runs through the top's ring flops and every slice's chain 1, in ring order
set scan_clock_chains 8
set scan_band 10.0

# Placement
set place_density 0.50
set max_fanout 32
