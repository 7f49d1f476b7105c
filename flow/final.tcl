# Final stage: fillers, supply connections, the final database, DEF and netlist, and timing on
# extracted parasitics at each corner

source [file join $::env(FLOW_BLOCK_DIR) setup.tcl]
source [file join [file dirname [info script]] lib common.tcl]

flow_load 5_2_route propagated
set utilization [core_utilization]

# Fillers
filler_placement $fill_cells
global_connect
check_placement

# Timing on extracted parasitics
flow_extract_parasitics [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]
flow_report_timing 6_final
flow_report_clocks 6_final
if {[info exists block_master]} {
    report_block_balance 6_final $block_master [flow_env FLOW_BLOCK_LIBS_SS] [flow_env FLOW_BLOCK_CLOCKS_SS] $late_derate $balance_budget
}
flow_report_area 6_final
puts "flow: 6_final utilization [format %.1f [expr {100 * $utilization}]] % with taps, before fillers"

check_supplies
flow_save 6_final
