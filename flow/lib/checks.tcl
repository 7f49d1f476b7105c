# Floorplan checks that stop a stage

# The side of a placed macro that holds its signal pins
proc macro_pin_edge {inst} {
    set box [$inst getBBox]
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    set sides {west 0 east 0 south 0 north 0}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                $transform apply $rect
                set gaps [dict create \
                    west [expr {[$rect xMin] - [$box xMin]}] \
                    east [expr {[$box xMax] - [$rect xMax]}] \
                    south [expr {[$rect yMin] - [$box yMin]}] \
                    north [expr {[$box yMax] - [$rect yMax]}]]
                set nearest [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
                dict incr sides $nearest
            }
        }
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

# Free width in front of one side of a box, up to the core edge or the nearest macro that overlaps
# its span
proc free_width {inst side} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set core [$block getCoreArea]
    switch $side {
        west {set room [expr {[$box xMin] - [$core xMin]}]}
        east {set room [expr {[$core xMax] - [$box xMax]}]}
        south {set room [expr {[$box yMin] - [$core yMin]}]}
        north {set room [expr {[$core yMax] - [$box yMax]}]}
    }
    foreach other [macro_insts] {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        set across_x [expr {[$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]}]
        set across_y [expr {[$obox xMax] > [$box xMin] && [$obox xMin] < [$box xMax]}]
        if {$side eq "west" && $across_x && [$obox xMax] <= [$box xMin]} {
            set room [expr {min($room, [$box xMin] - [$obox xMax])}]
        }
        if {$side eq "east" && $across_x && [$obox xMin] >= [$box xMax]} {
            set room [expr {min($room, [$obox xMin] - [$box xMax])}]
        }
        if {$side eq "south" && $across_y && [$obox yMax] <= [$box yMin]} {
            set room [expr {min($room, [$box yMin] - [$obox yMax])}]
        }
        if {$side eq "north" && $across_y && [$obox yMin] >= [$box yMax]} {
            set room [expr {min($room, [$obox yMin] - [$box yMax])}]
        }
    }
    return [um $room]
}

# Every macro's pin edge faces a channel of at least min_channel um (design review, DR-8), and
# macros whose plain edges face each other stand between least and most um apart.
proc check_macro_channels {min_channel least most} {
    set faults 0
    foreach inst [macro_insts] {
        set pin_side [macro_pin_edge $inst]
        set room [free_width $inst $pin_side]
        puts [format "check: %-28s %-4s pins %-5s channel %6.2f um" [$inst getName] [$inst getOrient] $pin_side $room]
        if {$room < $min_channel} {
            puts "check: FAIL [$inst getName] pin edge ($pin_side) faces $room um, under $min_channel um"
            incr faults
        }
        foreach side {west east} {
            if {$side eq $pin_side} {
                continue
            }
            set gap [free_width $inst $side]
            set box [$inst getBBox]
            set core [[ord::get_db_block] getCoreArea]
            set at_edge [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
            if {!$at_edge && ($gap < $least || $gap > $most)} {
                puts "check: FAIL [$inst getName] back edge ($side) stands $gap um from its neighbour, outside $least to $most um"
                incr faults
            }
        }
    }
    return $faults
}

# Macros inside the core, on the manufacturing grid, fixed, and overlapping nothing
proc check_macros_legal {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [dbu 0.001]
    set faults 0
    set insts [macro_insts]
    foreach inst $insts {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "check: FAIL [$inst getName] lies outside the core"
            incr faults
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "check: FAIL [$inst getName] is off the manufacturing grid"
            incr faults
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "check: FAIL [$inst getName] is not fixed ([$inst getPlacementStatus])"
            incr faults
        }
        foreach other $insts {
            if {$other eq $inst} {
                break
            }
            set obox [$other getBBox]
            if {[$obox xMax] > [$box xMin] && [$obox xMin] < [$box xMax] && [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
                puts "check: FAIL [$inst getName] overlaps [$other getName]"
                incr faults
            }
        }
    }
    return $faults
}

proc flow_fail_on {faults what} {
    if {$faults} {
        error "flow: $faults faults in $what"
    }
}

# Every endpoint and port is timed, and no register misses its clock
proc check_constraints {stage} {
    set file [flow_out reports/$stage.check_setup.rpt]
    file mkdir [file dirname $file]
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $file
    set handle [open $file]
    set text [string trim [read $handle]]
    close $handle
    if {$text ne ""} {
        puts $text
        error "flow: the constraints leave gaps, see $file"
    }
}

# Markers in a router violation report; a missing report is an error, not a clean route
proc count_violations {file} {
    if {![file exists $file]} {
        error "flow: no violation report $file"
    }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}
