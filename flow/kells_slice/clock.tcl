# kells_slice clock tree: one tree per clock from its pin, with the SRAMs on the register tree,
# then port budgets against the built tree and timing repair in functional mode

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib common.tcl]

flow_load 3_place
estimate_parasitics -placement

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, clocked far earlier than the flops
# around them, so their clock pins leave the net while the trees are built and join their own
# gated clock's register tree afterwards, each through a buffer at leaf depth. An SRAM behind a
# clock gate of its own stays on it.
set sram_clocks [detach_macro_clocks]

# Trees
flow_clock_tree_synthesis $clock_max_skew -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
attach_macro_clocks $sram_clocks $clock_sram_buffer
set_propagated_clock [all_clocks]

# Port budgets now count from the mean register arrival of the built tree
set ::clock_tree_built 1
read_sdc [flow_env FLOW_SDC]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
flow_report_clocks 4_cts_tree

# Shift order against the tree's arrivals
foreach chain $scan_chains {
    scan_reorder_by_arrival [lindex $chain 0] $scan_window
}
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
flow_with_hold_cells {repair_timing -hold -hold_margin $hold_margin}
detailed_placement
check_placement

check_constraints 4_cts
check_supplies
estimate_parasitics -placement
flow_report_timing 4_cts
flow_report_clocks 4_cts
flow_report_area 4_cts
flow_save 4_cts
