# Session set-up shared by every stage of both levels

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_root lib floorplan.tcl]
source [file join $flow_root lib power.tcl]
source [file join $flow_root lib scan.tcl]
source [file join $flow_root lib checks.tcl]
source [file join $flow_root lib clock.tcl]

# The router's own commands (flow_repair_settings, flow_detailed_route and the other hooks)
source [file join $flow_root .. tools layout.tcl]

proc flow_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flow: $name is not set"
    }
    return $::env($name)
}

proc flow_out {name} {
    return [file join [flow_env FLOW_OUT] $name]
}

# Kit and views
# Setup is timed at SS and hold at FF; the SRAM macros and a hardened block bring one view to each corner.
proc flow_read_views {{corners {ss ff}}} {
    read_lef [flow_env FLOW_TECH_LEF]
    foreach lef [flow_env FLOW_CELL_LEFS] {
        read_lef $lef
    }
    foreach lef [flow_env FLOW_MACRO_LEFS] {
        read_lef $lef
    }
    if {[info exists ::env(FLOW_BLOCK_LEFS)]} {
        foreach lef $::env(FLOW_BLOCK_LEFS) {
            read_lef $lef
        }
    }

    define_corners {*}$corners
    foreach corner $corners {
        set key [string toupper $corner]
        foreach lib [flow_env FLOW_LIBS_$key] {
            read_liberty -corner $corner $lib
        }
        foreach lib [flow_env FLOW_MACRO_LIBS] {
            read_liberty -corner $corner $lib
        }
        if {[info exists ::env(FLOW_BLOCK_LIBS_$key)]} {
            foreach lib $::env(FLOW_BLOCK_LIBS_$key) {
                read_liberty -corner $corner $lib
            }
        }
    }
}

proc flow_read_netlist {netlist top} {
    read_verilog $netlist
    link_design $top
}

# Constraints of the functional mode; hold in shift mode is repaired after the clock tree
proc flow_read_constraints {} {
    read_sdc [flow_env FLOW_SDC]
    flow_parasitics_setup
}

proc flow_parasitics_setup {} {
    source [file join [flow_env FLOW_PLATFORM] setRC.tcl]
    # Clock nets run on M5 and M6, whose resistance is far below the kit's blended clock figure.
    set_wire_rc -clock -layer M5
    set_dont_use [flow_env FLOW_DONT_USE]
}

# Hold repair, or a repair round that includes it, with the kit's delay cells freed for its length
proc flow_with_hold_cells {body} {
    set cells [get_lib_cells [flow_env FLOW_HOLD_CELLS]]
    unset_dont_use $cells
    uplevel 1 $body
    set_dont_use $cells
}

# repair_design with the level's options. Ports that the level names in repair_free_ports (the scan
# enable, held by case analysis in the functional mode, in which constant nets show no slew) are
# freed for the repair, so that their nets' slew is repaired too, and held again after it.
proc flow_repair_design {} {
    set freed {}
    if {[info exists ::repair_free_ports]} {
        foreach name $::repair_free_ports {
            unset_case_analysis [get_ports $name]
            lappend freed $name
        }
    }
    repair_design {*}[flow_repair_design_flags]
    foreach name $freed {
        set_case_analysis 0 [get_ports $name]
    }
}

# Stages after the clock tree time propagated clocks, and the port budgets then count from the
# built tree's mean register arrival (the SDC reads clock_tree_built)
proc flow_load {stage {clocks ideal}} {
    flow_read_views
    read_db [flow_out $stage.odb]
    flow_repair_settings
    if {$clocks eq "propagated"} {
        set ::clock_tree_built 1
    }
    flow_read_constraints
    if {$clocks eq "propagated"} {
        set_propagated_clock [all_clocks]
    }
}

proc flow_save {stage} {
    write_db [flow_out $stage.odb]
    write_def [flow_out $stage.def]
    write_verilog [flow_out $stage.v]
}

# Reports
proc flow_report_timing {stage} {
    set file [flow_out reports/$stage.timing.rpt]
    file mkdir [file dirname $file]
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_wns -digits 1 >> $file
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    puts "flow: $stage worst setup slack [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
    foreach corner [flow_corners] {
        set line [format "flow: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
        puts $line
        set handle [open $file a]
        puts $handle $line
        close $handle
    }
}

proc flow_corners {} {
    set names {}
    foreach corner [sta::corners] {
        lappend names [$corner name]
    }
    return $names
}

proc flow_report_area {stage} {
    set file [flow_out reports/$stage.area.rpt]
    file mkdir [file dirname $file]
    report_design_area > $file
    set counts [flow_cell_counts]
    set handle [open $file a]
    dict for {key value} $counts {
        puts $handle "$key $value"
    }
    close $handle
    puts "flow: $stage [dict get $counts cells] cells, [dict get $counts registers] registers, [dict get $counts slvt] SLVT"
}

# Counts by kind: all cells without taps and fill, registers, SLVT cells
proc flow_cell_counts {} {
    set cells 0
    set registers 0
    set slvt 0
    set macros 0
    set taps 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macros
            continue
        }
        set type [$master getType]
        if {$type eq "CORE_WELLTAP" || $type eq "ENDCAP" || [string match "TAPCELL*" [$master getName]]} {
            incr taps
            continue
        }
        if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
            continue
        }
        incr cells
        if {[$master isSequential]} {
            incr registers
        }
        if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
            incr slvt
        }
    }
    return [dict create cells $cells registers $registers slvt $slvt macros $macros taps $taps]
}
