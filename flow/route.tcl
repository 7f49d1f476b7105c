# Global route with no overflow, timing repair on its parasitics, then the detailed route

source [file join $::env(FLOW_BLOCK_DIR) setup.tcl]
source [file join [file dirname [info script]] lib common.tcl]

set stage [flow_env FLOW_STAGE]
file mkdir [flow_out reports]

if {$stage eq "5_1_global_route"} {
    flow_load 4_cts propagated
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $route_adjustment

    # Global route
    # No -allow_congestion: a route that ends with overflow stops the stage.
    global_route -congestion_report_file [flow_out reports/$stage.congestion.rpt]
    estimate_parasitics -global_routing
    flow_report_timing $stage.before_repair

    # Repair on the global route's parasitics
    global_route -start_incremental
    flow_repair_design
    repair_timing -setup -setup_margin $setup_margin
    flow_with_hold_cells {repair_timing -hold -hold_margin $hold_margin}
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file [flow_out reports/$stage.incremental.congestion.rpt]

    estimate_parasitics -global_routing
    check_supplies
    flow_report_timing $stage
    flow_report_clocks $stage
    flow_report_area $stage
    flow_save $stage
    write_guides [flow_out $stage.guide]
}

if {$stage eq "5_2_route"} {
    flow_load 5_1_global_route propagated
    set_routing_layers -signal $signal_layers -clock $clock_layers
    read_guides [flow_out 5_1_global_route.guide]

    # Detailed route
    # A route that has not closed after route_time_limit seconds is stopped and the stage fails on
    # what is left, since more of the same rarely closes it.
    flow_detailed_route [flow_out reports/$stage.drc.rpt] $route_iterations $route_time_limit
    set check [flow_out reports/$stage.check.rpt]
    file delete $check
    flow_route_check $check
    set left [count_violations $check]
    set faults [flow_wiring_faults]
    puts "flow: $stage $left router violations, $faults wiring faults"
    if {$left || $faults} {
        write_db [flow_out $stage.failed.odb]
        error "flow: the detailed route ends with $left violations and $faults wiring faults"
    }

    # Repair on extracted parasitics: slew and load limits, then setup and hold, each round routed
    # and extracted again
    # A block's setup may give the routed round a hold margin of its own (routed_hold_margin)
    set rules [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]
    if {![info exists routed_hold_margin]} {
        set routed_hold_margin $hold_margin
    }
    flow_with_hold_cells {flow_repair_routed $setup_margin $routed_hold_margin $rules $route_time_limit}
    file delete $check
    flow_route_check $check
    set left [count_violations $check]
    set faults [flow_wiring_faults]
    puts "flow: $stage after repair $left router violations, $faults wiring faults"
    if {$left || $faults} {
        write_db [flow_out $stage.failed.odb]
        error "flow: the repaired route ends with $left violations and $faults wiring faults"
    }

    # Timing on extracted parasitics
    flow_extract_parasitics $rules
    set limits [flow_out reports/$stage.limits.rpt]
    report_check_types -max_slew -max_capacitance -violators > $limits
    set handle [open $limits]
    puts "flow: $stage [regexp -all {VIOLATED} [read $handle]] pins over a slew or load limit"
    close $handle
    flow_report_timing $stage
    flow_report_clocks $stage
    flow_report_area $stage
    flow_save $stage
}
