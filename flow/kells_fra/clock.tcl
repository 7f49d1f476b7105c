# kells_fra clock tree: one tree per clock from its pin to the top's registers and the slices' clock
# pins, balanced with the slices' own insertion delay, then timing repair in functional mode

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib common.tcl]

flow_load 3_place
estimate_parasitics -placement

# Trees
flow_clock_tree_synthesis $clock_max_skew -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Port budgets now count from the mean register arrival of the built tree
set ::clock_tree_built 1
read_sdc [flow_env FLOW_SDC]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
flow_report_clocks 4_cts_tree
set offset [report_block_balance 4_cts_tree $block_master [flow_env FLOW_BLOCK_LIBS_SS] [flow_env FLOW_BLOCK_CLOCKS_SS] $late_derate $balance_budget]

# The tree builder balances the top's registers to the slices' clock pins plus their insertion delay
# as the view states it, which can leave the top's registers later than the slices' register mean.
# Past the budget, a buffer in front of each slice's clock pin takes up the difference. The buffer
# adds about 27 ps at the slow corner, so a smaller offset is left as it is.
if {$offset > $balance_budget} {
    delay_block_clocks $block_master clk $clock_block_delay_buffer
    detailed_placement
    estimate_parasitics -placement
    report_block_balance 4_cts_delayed $block_master [flow_env FLOW_BLOCK_LIBS_SS] [flow_env FLOW_BLOCK_CLOCKS_SS] $late_derate $balance_budget
}

# Repair, on a global route of the tree and the placement where the level asks for it (as in the
# place stage), so that the sizes and repeaters that it chooses hold at the stage's global route
if {[info exists place_route_repair] && $place_route_repair} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    global_route -allow_congestion
    estimate_parasitics -global_routing
    flow_report_timing 4_cts.routed_before_repair
}
flow_repair_design
repair_timing -setup -setup_margin $setup_margin
# Hold on the placement's estimate: the clock nets' routes of this global route, before the
# stage's own, put the west end's registers up to 36 ps later at the fast corner than the stage's
# global route does (layout L6 trial), and hold repair on them added 3,416 buffers, most at the
# ingress ports, which the stage's global route did not need. The stage's global route repairs
# hold on its own routes.
estimate_parasitics -placement
flow_with_hold_cells {repair_timing -hold -hold_margin $hold_margin}
detailed_placement
check_placement

check_constraints 4_cts
check_supplies
if {[info exists place_route_repair] && $place_route_repair} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
    flow_report_timing 4_cts.routed
}
estimate_parasitics -placement
flow_report_timing 4_cts
flow_report_clocks 4_cts
report_block_balance 4_cts $block_master [flow_env FLOW_BLOCK_LIBS_SS] [flow_env FLOW_BLOCK_CLOCKS_SS] $late_derate $balance_budget
flow_report_area 4_cts
flow_save 4_cts
