# Abstract of a hardened block for its parent: the LEF and the timing view of one corner.
# Each corner's view is written in a session of its own, since with several corners loaded every
# view would take the slow corner's clock-to-output.

source [file join $::env(FLOW_BLOCK_DIR) setup.tcl]
source [file join [file dirname [info script]] lib common.tcl]

set corner [flow_env FLOW_CORNER]
set stage [flow_env FLOW_STAGE]
flow_read_views [list $corner]
read_db [flow_out $stage.odb]

# Without port drivers, which the view would count into every arc. From the routed block, with its
# clock tree built and its wires extracted, the view's clock tree paths carry the block's own
# insertion delay. The placed block (CI's flow, which stops at placement) gives a view with ideal
# clocks and estimated wires.
set ::sdc_no_drivers 1
if {$stage eq "6_final"} {
    set ::clock_tree_built 1
}
read_sdc [flow_env FLOW_SDC]
flow_parasitics_setup
if {$stage eq "6_final"} {
    set_propagated_clock [all_clocks]
    flow_extract_parasitics [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]
    foreach line [register_arrivals] {
        puts "flow: abstract $corner $line"
    }
    # Mean register arrival of each clock, for the parent's clock tree balance (report_block_balance)
    set clock_file [flow_out abstract]/${design_top}_$corner.clock
    file mkdir [file dirname $clock_file]
    set handle [open $clock_file w]
    puts $handle "# clock, mean register arrival late and early (ps), no slew at the clock pin; written by flow/abstract.tcl"
    dict for {name means} [register_mean_arrivals] {
        puts $handle [format "%s %.2f %.2f" $name {*}$means]
    }
    close $handle
} else {
    estimate_parasitics -placement
}

set folder [flow_out abstract]
file mkdir $folder
write_timing_model -corner $corner -library_name ${design_top}_$corner $folder/${design_top}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $folder/$design_top.lef
    open_pin_band $folder/$design_top.lef $pin_band $pin_layer_across $pin_band_cover $pin_band_clearance
}
