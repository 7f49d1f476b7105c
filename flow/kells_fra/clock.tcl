# kells_fra clock tree: one tree per clock from its pin to the top's registers and the slices' clock
# pins, balanced with the slices' own insertion delay, then timing repair in functional mode

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib common.tcl]

flow_load 3_place
estimate_parasitics -placement

# Trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Port budgets now count from the mean register arrival of the built tree
set ::clock_tree_built 1
read_sdc [flow_env FLOW_SDC]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
flow_report_clocks 4_cts_tree
set offset [report_block_balance 4_cts_tree $block_master [flow_env FLOW_BLOCK_LIBS_SS] $late_derate $balance_budget]

# The tree builder balances the top's registers to the slices' clock pins plus their insertion delay
# as the view states it, which can leave the top's registers later than the slices' register mean.
# Past the budget, a buffer in front of each slice's clock pin takes up the difference. The buffer
# adds about 27 ps at the slow corner, so a smaller offset is left as it is.
if {$offset > $balance_budget} {
    delay_block_clocks $block_master clk $clock_block_delay_buffer
    detailed_placement
    estimate_parasitics -placement
    report_block_balance 4_cts_delayed $block_master [flow_env FLOW_BLOCK_LIBS_SS] $late_derate $balance_budget
}

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

check_constraints 4_cts
check_supplies
estimate_parasitics -placement
flow_report_timing 4_cts
flow_report_clocks 4_cts
report_block_balance 4_cts $block_master [flow_env FLOW_BLOCK_LIBS_SS] $late_derate $balance_budget
flow_report_area 4_cts
flow_save 4_cts
