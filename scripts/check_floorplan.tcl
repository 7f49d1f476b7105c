# Holds the slice's floorplan and placed database to the floorplan and scan targets: outline,
# utilization, macro row, keep-outs, pin sides, scan chains, supply and routing layers.
# Prints one 'check:' line per item and ends with an error if any item fails.

source [file join $::env(FLOW_BLOCK_DIR) setup.tcl]
source [file join [file dirname [info script]] .. flow lib common.tcl]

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

proc multiple_of {value step} {
    set grid [dbu $step]
    return [expr {[dbu $value] % $grid == 0}]
}

flow_read_views
read_db [flow_out [flow_env FLOW_STAGE].odb]

# Utilization at the floorplan, before placement adds buffers
if {[flow_env FLOW_STAGE] eq "2_floorplan"} {
    set fraction [core_utilization]
    verdict [expr {abs($fraction - $utilization) <= 0.01}] utilization \
        [format "%.1f %% of the core at the floorplan, target %.0f %%" [expr {100 * $fraction}] [expr {100 * $utilization}]]
    if {$failed} {
        error "check_floorplan: $failed items failed"
    }
    puts "check_floorplan: all items passed"
    exit 0
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]

# Outline
verdict [expr {abs($width / $height - $aspect) <= 0.02 * $aspect}] outline [format "%.3f x %.3f um, aspect %.3f" $width $height [expr {$width / $height}]]
verdict [multiple_of $height $height_step] height "[format %.3f $height] um on the $height_step um step of two rows"
verdict [multiple_of $width $width_step] width "[format %.3f $width] um on the $width_step um step of the site, M5 and M7 grids"
set final_fraction [core_utilization]
verdict [expr {$final_fraction <= 0.70}] placed_utilization [format "%.1f %% of the core after placement" [expr {100 * $final_fraction}]]

# Macro row: upright, flush to the south edge, in the planned order and orientation
set planned {}
foreach entry $macro_row {
    lassign $entry kind what orientation
    if {$kind eq "macro"} {
        lappend planned [list [find_macro $what] $orientation]
    }
}
verdict [expr {[llength $planned] == [llength [macro_insts]]}] macro_count "[llength [macro_insts]] macros, [llength $planned] in the plan"
set west -1
foreach item $planned {
    lassign $item inst orientation
    set box [$inst getBBox]
    set name [$inst getName]
    verdict [expr {[$inst getOrient] eq $orientation}] orientation/$name "[$inst getOrient], planned $orientation"
    verdict [expr {[$box yMin] == [$core yMin]}] flush/$name "south edge at [um [$box yMin]] um, core at [um [$core yMin]] um"
    verdict [expr {[$box xMin] > $west}] order/$name "west edge at [um [$box xMin]] um"
    set west [$box xMin]
}
set faults [check_macros_legal]
verdict [expr {$faults == 0}] macros_legal "$faults faults"
set faults [check_macro_channels $min_pin_channel {*}$back_to_back]
verdict [expr {$faults == 0}] macro_channels "$faults pin edges or back-to-back gaps out of bounds"

# Keep-outs: no standard cell within the halo of a macro
set halo [dbu $macro_halo]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro [macro_insts] {
        set mbox [$macro getBBox]
        if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
            [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                puts "check: [$inst getName] stands within the halo of [$macro getName]"
            }
        }
    }
}
verdict [expr {$intruders == 0}] keep_out "$intruders cells within $macro_halo um of a macro"

# Pins: signal pins on the north edge, the clock at its middle
set misplaced 0
set clock_x ""
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box yMax] != [$die yMax]} {
        incr misplaced
        puts "check: pin [$bterm getName] is not on the north edge"
    }
    if {[$bterm getName] eq $clock_pin} {
        set clock_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
verdict [expr {$misplaced == 0}] pin_sides "$misplaced signal pins off the north edge"
verdict [expr {$clock_x ne "" && abs($clock_x - $width / 2) <= 1.0}] clock_pin "$clock_pin at x = $clock_x um, middle at [format %.3f [expr {$width / 2}]] um"

# Scan chains: follow each from its scan-in port through SI and QN to its scan-out port, through
# the buffers and inverters that repair puts on the nets between them
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    foreach pattern {BUF* INV* HB* CKINV* CKBUF*} {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# SI pins and output ports reached from a net through repeaters
proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

proc follow_chain {scan_in scan_out} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $scan_in] getNet]
    set flops {}
    set reaches 0
    while {1} {
        set loads [chain_loads $net]
        set next {}
        foreach load $loads {
            lassign $load kind what
            if {$kind eq "port" && $what eq $scan_out} {
                set reaches 1
            } elseif {$kind eq "flop"} {
                lappend next $what
            }
        }
        if {[llength $next] > 1} {
            error "check: $scan_in forks after [llength $flops] flops"
        }
        if {![llength $next]} {
            break
        }
        set inst [lindex $next 0]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {[llength $flops] > 100000} {
            error "check: $scan_in loops"
        }
    }
    return [list $flops $reaches]
}

set on_chains 0
foreach chain $scan_chains {
    lassign $chain scan_in scan_out clock
    lassign [follow_chain $scan_in $scan_out] flops reaches
    set foreign 0
    foreach inst $flops {
        if {[clock_source [$inst findITerm CLK]] ne $clock} {
            incr foreign
        }
    }
    set last [lindex $flops end]
    verdict [expr {[llength $flops] > 0 && $reaches}] chain/$scan_in "[llength $flops] flops, ends on $scan_out: $reaches"
    verdict [expr {$foreign == 0}] chain_clock/$scan_in "$foreign flops not on $clock"
    verdict [expr {$last ne "" && ![scan_first_stage $last $clock]}] chain_end/$scan_in "last flop [expr {$last eq "" ? "none" : [$last getName]}]"
    incr on_chains [llength $flops]
}
set registers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "DFF*" $master]} {
        puts "check: [$inst getName] is a plain flop ($master)"
    }
    if {[string match "DFF*" $master] || [string match "SDF*" $master]} {
        incr registers
    }
}
verdict [expr {$on_chains == $registers}] chain_cover "$on_chains of $registers flops on chains"

# Scan enable: every SE pin is reached from the scan_en port, through buffers only, and the port drives a tree
set enable_pins 0
set wrong 0
foreach inst [$block getInsts] {
    set se [$inst findITerm SE]
    if {$se eq "NULL" || $se eq ""} {
        continue
    }
    incr enable_pins
    if {[clock_source $se] ne "scan_en"} {
        incr wrong
    }
}
set port_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
verdict [expr {$wrong == 0}] scan_enable "$enable_pins SE pins, $wrong not driven from scan_en"
verdict [expr {$port_loads <= $max_fanout}] scan_enable_tree "scan_en drives $port_loads pins directly, at most $max_fanout"

# Supply and routing layers: straps up to M6, no signal pin or wire above the top routing layer
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                incr high
            }
        }
    }
}
verdict [expr {$high == 0}] supply_layers "$high supply shapes above $top_layer"
set high 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr high
            }
        }
    }
}
verdict [expr {$high == 0}] pin_layers "$high pin shapes above $top_layer"

# Room for the ECO: free sites beside the context ways and the ordering engine
set ways [list [find_macro *u_ctx.u_way0.*] [find_macro *u_ctx.u_way1.*] [find_macro *u_order.u_pool.*]]
set east 0
foreach inst $ways {
    set east [expr {max($east, [[$inst getBBox] xMax])}]
}
set region [odb::Rect [$core xMin] [$core yMin] $east [$core yMax]]
proc overlap {box region} {
    set x0 [expr {max([$box xMin], [$region xMin])}]
    set x1 [expr {min([$box xMax], [$region xMax])}]
    set y0 [expr {max([$box yMin], [$region yMin])}]
    set y1 [expr {min([$box yMax], [$region yMax])}]
    if {$x1 > $x0 && $y1 > $y0} {
        return [expr {double($x1 - $x0) * ($y1 - $y0)}]
    }
    return 0.0
}
set sites 0.0
foreach row [$block getRows] {
    set sites [expr {$sites + [overlap [$row getBBox] $region]}]
}
set used 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set used [expr {$used + [overlap [$inst getBBox] $region]}]
    }
}
set free [expr {1.0 - $used / $sites}]
verdict [expr {$free >= 0.10}] eco_room [format "%.1f %% of the sites west of %.1f um are free" [expr {100 * $free}] [um $east]]

if {$failed} {
    error "check_floorplan: $failed items failed"
}
puts "check_floorplan: all items passed"
