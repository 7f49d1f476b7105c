# Floorplan procedures: outline, macro rows, pins and row cuts

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Round up to a multiple of step, in whole database units so that no float error creeps in
proc snap_up {value step} {
    set grid [dbu $step]
    return [um [expr {(([dbu $value] + $grid - 1) / $grid) * $grid}]]
}

proc snap_down {value step} {
    set grid [dbu $step]
    return [um [expr {([dbu $value] / $grid) * $grid}]]
}

proc macro_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# The one macro whose instance name matches the pattern
proc find_macro {pattern} {
    set found {}
    foreach inst [macro_insts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

# Standard-cell area of the netlist in um2, with every flop counted at the size of its scan twin,
# since the swap follows the floorplan
proc cell_area_after_scan {} {
    set area 0.0
    set db [ord::get_db]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set twin [scan_twin_name [$master getName]]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

proc macro_area {} {
    set area 0.0
    foreach inst [macro_insts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

# Core of the given utilization and aspect (width over height). Taps are counted at one per
# tap_pitch um of row on every row, and the core is taken as the die.
proc size_outline {cell_area macro_area utilization aspect width_step height_step tap_area tap_pitch} {
    set row_height 0.27
    set height 0.0
    set width 0.0
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    # Taps depend on the outline, so settle it in a few rounds
    for {set round 0} {$round < 4} {incr round} {
        set height [snap_up [expr {sqrt($core_area / $aspect)}] $height_step]
        set width [snap_up [expr {$height * $aspect}] $width_step]
        set taps [expr {($height / $row_height) * ceil($width / $tap_pitch)}]
        set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
    }
    return [list $width $height]
}

# Place a row of macros along the south edge of the core, flush to it, west to east.
# Each entry is {macro pattern orientation} or {gap width}; gaps marked as channels grow
# in proportion to share out the width left over.
proc place_macro_row {entries core_width} {
    set fixed 0.0
    set channels 0.0
    foreach entry $entries {
        lassign $entry kind what
        switch $kind {
            macro {
                set inst [find_macro $what]
                set fixed [expr {$fixed + [um [[$inst getMaster] getWidth]]}]
            }
            gap {
                set fixed [expr {$fixed + $what}]
            }
            channel {
                set channels [expr {$channels + $what}]
            }
        }
    }
    set spare [expr {$core_width - $fixed - $channels}]
    if {$spare < 0} {
        error "floorplan: the macro row needs [expr {$fixed + $channels}] um of $core_width"
    }
    set stretch [expr {($channels + $spare) / $channels}]

    set x 0.0
    set placed {}
    foreach entry $entries {
        lassign $entry kind what orientation
        switch $kind {
            macro {
                set inst [find_macro $what]
                set x [snap_down $x 0.054]
                place_macro -macro_name [$inst getName] -location [list $x 0] -orientation $orientation -exact
                $inst setPlacementStatus FIRM
                lappend placed [list [$inst getName] $orientation $x]
                set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
            }
            gap {
                set x [expr {$x + $what}]
            }
            channel {
                set x [expr {$x + $what * $stretch}]
            }
        }
    }
    return $placed
}

# Pins by group: each entry is {edge from to ports}, with from and to as shares of the edge
proc place_pin_groups {groups width height} {
    foreach group $groups {
        lassign $group edge from to patterns
        set names {}
        foreach pattern $patterns {
            foreach port [get_ports $pattern] {
                lappend names [get_full_name $port]
            }
        }
        if {![llength $names]} {
            error "floorplan: no port matches $patterns"
        }
        set length [expr {$edge eq "top" || $edge eq "bottom" ? $width : $height}]
        set begin [format %.3f [expr {$from * $length}]]
        set end [format %.3f [expr {$to * $length}]]
        set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
    }
}

# Fraction of the core area taken by standard cells, taps and macros
proc core_utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return [expr {$used / $core_area}]
}
