# Timing of a saved stage in another mode than the flow's own: the stage's database read with
# that mode's SDC in a session of its own, since a second SDC would add to the first.

source [file join $::env(FLOW_BLOCK_DIR) setup.tcl]
source [file join [file dirname [info script]] lib common.tcl]

set stage [flow_env FLOW_STAGE]
set mode [flow_env FLOW_MODE]
flow_read_views
read_db [flow_out $stage.odb]

# Wires estimated from placement. Stages before the tree time ideal clocks, as the flow does.
set ::clock_tree_built [expr {$stage ni {2_floorplan 3_place}}]
read_sdc [flow_env FLOW_MODE_SDC]
flow_parasitics_setup
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set file [flow_out reports/$stage.$mode.timing.rpt]
file mkdir [file dirname $file]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
foreach corner [flow_corners] {
    set line [format "flow: %s %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $mode $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    puts $line
    set handle [open $file a]
    puts $handle $line
    close $handle
}
