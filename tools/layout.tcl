# laypnr's own commands and options, behind the procs that the flow calls. flow/lib/common.tcl
# sources this file; the flow's scripts keep to OpenROAD's commands otherwise.

# Repair settings of a level, kept in the database too
# laypnr's repairs buffer nets into and among hardened blocks against switching neighbours
# (crosstalk cures), which no limit of the sign-off asks for. A level that sets crosstalk_repair 0
# turns them off.
proc flow_repair_settings {} {
    if {[info exists ::crosstalk_repair]} {
        set_signoff_parts -noise_cures $::crosstalk_repair
    }
}

# Options of repair_design that a level asks for. Nets of ports under case analysis keep all their
# loads unless repair_case_ports is set.
proc flow_repair_design_flags {} {
    if {[info exists ::repair_case_ports] && $::repair_case_ports} {
        return {-case_ports}
    }
    return {}
}

# Placement
# The seed is written out so that a change of the tool's default draws no new placement.
proc flow_global_placement {args} {
    global_placement {*}$args -random_seed 1
}

# Port buffers stay through the later repairs, which would otherwise take out a buffer that gains
# no time
proc flow_keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# Setup repair by sizing and buffering alone: no cell moves
proc flow_repair_setup_in_place {options} {
    repair_timing -setup {*}$options -skip_cell_moves
}

# Clock tree with a bound on skew. Without -max_skew the tree builder spends skew on timing.
proc flow_clock_tree_synthesis {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Detailed route
proc flow_detailed_route {drc_file iterations time_limit} {
    detailed_route -output_drc $drc_file -droute_end_iter $iterations -droute_time_limit $time_limit -verbose 1
}

# Design rule check of the routed layout into a report, without routing
proc flow_route_check {drc_file} {
    detailed_route -check_only -output_drc $drc_file
}

# Count of open or shorted nets in the routed layout
proc flow_wiring_faults {} {
    return [check_wiring]
}

# Repair on extracted parasitics: slew and load limits, then setup and hold, each round routed and
# extracted again
proc flow_repair_routed {setup_margin hold_margin rules time_limit} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
        -route_args [list -droute_time_limit $time_limit]
}

# ECO: setup repair of the cells that the caller leaves free, on extracted parasitics. Nothing
# moves, no buffer is removed, the clock tree stays, and hold and slew limits are not repaired.
proc flow_repair_routed_setup_only {setup_margin rules time_limit} {
    repair_routed_timing -setup_margin $setup_margin -skip_hold -skip_design -skip_layers \
        -extract_args [list -ext_model_file $rules] -route_args [list -droute_time_limit $time_limit] \
        -repair_args {-skip_cell_moves -skip_last_gasp -skip_placing_again -skip_buffer_removal -skip_gate_cloning -skip_remap}
}

# Extraction for timing: the parasitics go to the timer
proc flow_extract_parasitics {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}
