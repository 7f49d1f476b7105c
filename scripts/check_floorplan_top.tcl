# Holds the top's floorplan to the floorplan targets: two rows of slices round the spine, each
# slice's crossbar and ring pins facing the spine, plain channels, pin sides and layers, scan chain ends.
# Prints one 'check:' line per item and ends with an error if any item fails.

source [file join $::env(FLOW_BLOCK_DIR) setup.tcl]
source [file join [file dirname [info script]] .. flow lib common.tcl]

# Widest plain channel (specification, "Targets")
set max_channel 12.0

set failed 0
proc verdict {ok name detail} {
    global failed
    if {$ok} {
        puts "check: PASS $name: $detail"
    } else {
        puts "check: FAIL $name: $detail"
        incr failed
    }
}

flow_read_views
read_db [flow_out [flow_env FLOW_STAGE].odb]

set block [ord::get_db_block]
set die [$block getDieArea]
puts [format "check: die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]

# Slices
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
        lappend slices $inst
    }
}
set count [llength $slices]
verdict [expr {$count >= 6 && $count <= 8}] slice_count "$count slices"

# Rows: the south row on the die's south edge, the north row on its north edge
set south {}
set north {}
foreach inst $slices {
    set box [$inst getBBox]
    if {[$box yMin] == [$die yMin]} {
        lappend south $inst
    } elseif {[$box yMax] == [$die yMax]} {
        lappend north $inst
    } else {
        puts "check: [$inst getName] stands on neither edge of the die"
    }
}
verdict [expr {[llength $south] == ($count + 1) / 2 && [llength $north] == $count / 2}] rows \
    "[llength $south] slices on the south edge, [llength $north] on the north edge"

# Spine: the gap between the rows
set south_top [$die yMin]
foreach inst $south {
    set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
}
set north_bottom [$die yMax]
foreach inst $north {
    set north_bottom [expr {min($north_bottom, [[$inst getBBox] yMin])}]
}
set spine [um [expr {$north_bottom - $south_top}]]
verdict [expr {abs($spine - $spine_height) < 0.001}] spine [format "%.3f um between the rows, planned %.3f um" $spine $spine_height]

# Pins facing the spine: every signal pin of a slice lies in the half of the slice next to the spine
foreach inst $slices {
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set facing_spine [expr {[lsearch -exact $south $inst] >= 0 ? "north" : "south"}]
    set pins 0
    set away 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        incr pins
        if {($facing_spine eq "north" && $pin_y < $middle) || ($facing_spine eq "south" && $pin_y > $middle)} {
            incr away
        }
    }
    verdict [expr {$pins > 0 && $away == 0}] pins_face_spine/[$inst getName] \
        "[$inst getOrient], $pins signal pins, $away on the side away from the spine ($facing_spine faces it)"
}

# Plain channels: the gaps between neighbours in a row and between a row's ends and the die's edges
foreach row [list $south $north] name {south north} {
    set edges {}
    foreach inst $row {
        set box [$inst getBBox]
        lappend edges [list [$box xMin] [$box xMax]]
    }
    set edges [lsort -integer -index 0 $edges]
    set widest 0.0
    set west [$die xMin]
    foreach pair $edges {
        lassign $pair x0 x1
        set widest [expr {max($widest, [um [expr {$x0 - $west}]])}]
        set west $x1
    }
    set widest [expr {max($widest, [um [expr {[$die xMax] - $west}]])}]
    verdict [expr {$widest <= $max_channel}] channels/$name [format "widest plain channel %.3f um, at most %.1f um" $widest $max_channel]
}

# Pin sides: ingress west, egress east, ring south
proc pins_off_edge {pattern edge} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set found 0
    set off 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        incr found
        set box [$bterm getBBox]
        switch $edge {
            west { set on [expr {[$box xMin] == [$die xMin]}] }
            east { set on [expr {[$box xMax] == [$die xMax]}] }
            south { set on [expr {[$box yMin] == [$die yMin]}] }
        }
        if {!$on} {
            incr off
        }
    }
    return [list $found $off]
}
foreach {pattern edge} {ig* west eg* east ring_* south} {
    lassign [pins_off_edge $pattern $edge] found off
    verdict [expr {$found > 0 && $off == 0}] pin_side/$pattern "$found pins, $off off the $edge edge"
}

# Layers: signal routing up to M7, M8 and M9 for the supply only
set top_layer [lindex [split $signal_layers -] 1]
verdict [expr {$top_layer eq "M7"}] signal_layers "signals routed on $signal_layers"
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr high
            }
        }
    }
}
verdict [expr {$high == 0}] pin_layers "$high signal pin shapes above $top_layer"
foreach layer_name {M8 M9} {
    set shapes [dict create VDD 0 VSS 0]
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $shapes $name]} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
                    dict incr shapes $name
                }
            }
        }
    }
    verdict [expr {[dict get $shapes VDD] > 0 && [dict get $shapes VSS] > 0}] supply/$layer_name \
        "[dict get $shapes VDD] VDD and [dict get $shapes VSS] VSS shapes"
}

# Scan chain ends: the cell that drives each scan-out port, traced back through buffers and
# inverters, is a top flop that is not a synchroniser's first stage, or a slice, whose own check
# holds its chain's end
foreach port [$block getBTerms] {
    if {![string match "scan_out*" [$port getName]]} {
        continue
    }
    set net [$port getNet]
    set end ""
    for {set depth 0} {$depth < 16 && $end eq ""} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            set end $driver
        } elseif {[regexp {^(BUF|INV|HB|CKBUF|CKINV)} [$master getName]]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    if {$end eq ""} {
        verdict 0 chain_end/[$port getName] "no flop or slice drives it through buffers and inverters"
    } elseif {[[$end getMaster] isBlock]} {
        verdict 1 chain_end/[$port getName] "[$end getName], whose own check holds its chain's end"
    } else {
        set clock [clock_source [$end findITerm CLK]]
        verdict [expr {![scan_first_stage $end $clock]}] chain_end/[$port getName] "last flop [$end getName] on $clock"
    }
}

if {$failed} {
    error "check_floorplan_top: $failed items failed"
}
puts "check_floorplan_top: all items passed"
