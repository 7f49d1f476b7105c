# Worst slack of a level's final database under one SDC, at each corner, as the final stage times it:
# both corners, extracted wires, propagated clocks. FLOW_CHECK_KIND tells how the SDC is read:
#   source   the project's constraint file, which sources the sign-off helper; the tree is built
#   written  the standalone SDC of the hand-off, read as a plain SDC (it sets its own propagated clocks)
# Each corner gives one line, and the endpoints one more, also written to FLOW_CHECK_OUT:
#   handoff: slack KIND CORNER setup WNS x TNS y hold WNS z TNS w   (ps, 3 decimals)
#   handoff: endpoints KIND N timed, U unconstrained, setup sum S, hold sum H   (ps, 1 decimal)
# The sums add each endpoint's worst slack over the corners, so that a budget that differs on any
# one port or register shows even where the worst slack stays the same.

source [file join $::env(FLOW_BLOCK_DIR) setup.tcl]
source [file join [file dirname [info script]] lib common.tcl]

set kind [flow_env FLOW_CHECK_KIND]
set sdc [flow_env FLOW_CHECK_SDC]
set out [flow_env FLOW_CHECK_OUT]

flow_read_views
read_db [flow_out 6_final.odb]
if {$kind eq "source"} {
    set ::clock_tree_built 1
} elseif {$kind ne "written"} {
    error "handoff: FLOW_CHECK_KIND is $kind, not source or written"
}
read_sdc $sdc
flow_parasitics_setup
if {$kind eq "source"} {
    set_propagated_clock [all_clocks]
}
flow_extract_parasitics [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]

file mkdir [file dirname $out]
set handle [open $out w]
foreach corner [flow_corners] {
    set line [format "handoff: slack %s %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $kind $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    puts $line
    puts $handle $line
}

# Every register data pin and output port
set timed 0
set open 0
set setup_sum 0.0
set hold_sum 0.0
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e20 || abs($hold) > 1e20} {
        incr open
        continue
    }
    incr timed
    set setup_sum [expr {$setup_sum + $setup}]
    set hold_sum [expr {$hold_sum + $hold}]
}
set line [format "handoff: endpoints %s %d timed, %d unconstrained, setup sum %.1f, hold sum %.1f" $kind \
    $timed $open $setup_sum $hold_sum]
puts $line
puts $handle $line
close $handle
