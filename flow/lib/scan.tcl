# Scan insertion by database edits: flops are swapped for scan flops after the floorplan, and
# chains are stitched by location after a first global placement.

# DFFHQNxN_ASAP7_75t_V has the scan twin SDFHxN_ASAP7_75t_V; both give QN only.
proc scan_twin_name {master_name} {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} $master_name -> size vt]} {
        return "SDFHx${size}_ASAP7_75t_$vt"
    }
    return ""
}

proc iterm_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "scan: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# Replace every plain flop by its scan twin, keeping the name, place and nets, with SE on scan_en.
# SI stays open until the chains are stitched.
proc scan_swap_flops {scan_enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $scan_enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin_name [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[iterm_of $inst $pin] getNet]
        }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [iterm_of $scan $pin] connect $net
            }
        }
        [iterm_of $scan SE] connect $enable
        if {$status ne "NONE"} {
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    global_connect
    puts "scan: $swapped flops swapped for scan flops"
    return $swapped
}

# The port whose clock reaches a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && $input ne ""} {
                set next [$input getNet]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "SDFH*" [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# First stage of a synchroniser: its D comes from a flop of another clock or from a port, straight
# or through buffers and inverters. A flop with only QN (the scan flops) gets its D through an
# inverter from synthesis, so the driver is traced through single-input cells.
proc scan_first_stage {inst clock} {
    set net [[iterm_of $inst D] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        # A slice's outputs come from its own flops on the clock of the flop they feed
        set master [$driver getMaster]
        if {[$master isBlock]} {
            return 0
        }
        if {[$master isSequential]} {
            set other [clock_source [iterm_of $driver CLK]]
            return [expr {$other ne $clock}]
        }
        if {![regexp {^(BUF|INV|HB|CKBUF|CKINV)} [$master getName]]} {
            return 0
        }
        set net [[iterm_of $driver A] getNet]
    }
    return 0
}

# Flops in snake order: bands of band um from south to north, west to east in even bands
proc scan_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int([um $y] / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Join the elements in order from the scan-in port to the scan-out port. An element is a flop
# (SI in, QN out) or {instance input output} for a hardened block's own chain. The scan-out
# port's tie cell from synthesis is removed.
proc scan_link {elements scan_in_port scan_out_port} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm $scan_in_port] getNet]
    foreach element $elements {
        if {[llength $element] == 3} {
            lassign $element inst input output
        } else {
            set inst $element
            set input SI
            set output QN
        }
        set in [iterm_of $inst $input]
        if {[$in getNet] ne "NULL"} {
            $in disconnect
        }
        $in connect $previous
        set out [iterm_of $inst $output]
        set previous [$out getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$block makeNewNetName]]
            $out connect $previous
        }
    }
    scan_drive_port $scan_out_port $previous
}

# Put an output port on a net, removing the tie cell that held it
proc scan_drive_port {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match "TIE*" [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

# One chain per clock port: {scan_in_port scan_out_port clock_port}. No chain may end on a
# synchroniser's first stage, since the scan-out port would then read a metastable flop.
proc scan_stitch {chains band} {
    set by_clock {}
    foreach inst [scan_flops] {
        dict lappend by_clock [clock_source [iterm_of $inst CLK]] $inst
    }
    set stitched 0
    foreach chain $chains {
        lassign $chain scan_in scan_out clock
        if {![dict exists $by_clock $clock]} {
            error "scan: no flop on $clock for $scan_in"
        }
        set ordered [scan_order [dict get $by_clock $clock] $band]
        set last [expr {[llength $ordered] - 1}]
        while {$last > 0 && [scan_first_stage [lindex $ordered $last] $clock]} {
            incr last -1
        }
        if {$last != [llength $ordered] - 1} {
            set moved [lrange $ordered $last+1 end]
            set ordered [concat [lrange $ordered 0 $last-1] $moved [list [lindex $ordered $last]]]
        }
        scan_link $ordered $scan_in $scan_out
        puts "scan: chain $scan_in -> $scan_out on $clock, [llength $ordered] flops"
        incr stitched [llength $ordered]
        dict unset by_clock $clock
    }
    dict for {clock left} $by_clock {
        error "scan: [llength $left] flops on '$clock' are on no chain"
    }
    return $stitched
}

# Flops grouped by the net on their clock pin (the root clock or one clock gate's output), groups
# from west to east by their mean x, each group in snake order. A chain then steps from one clock
# gate's flops to another's only once per group: neighbours in the chain sit on one gated branch of
# the tree, whose skew at the fast corner stays within a flop's clock-to-output, so the shift paths
# need no hold buffers (layout L5: 2,676 of the top's 3,306 hold buffers sat on scan-in pins of a
# chain in plain snake order, which stepped between the parsers' four gated clocks).
proc scan_order_gated {insts band} {
    set groups [dict create]
    foreach inst $insts {
        set net [[iterm_of $inst CLK] getNet]
        set key [expr {$net eq "NULL" ? "" : [$net getName]}]
        dict lappend groups $key $inst
    }
    set keyed {}
    dict for {key members} $groups {
        set sum 0.0
        foreach inst $members {
            set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
        }
        lappend keyed [list [expr {$sum / [llength $members]}] $key]
    }
    set ordered {}
    foreach item [lsort -real -index 0 $keyed] {
        set ordered [concat $ordered [scan_order [dict get $groups [lindex $item 1]] $band]]
    }
    return $ordered
}

# Flops of a chain grouped by clock gate, with none of the chain's end on a synchroniser's first
# stage
proc scan_order_chain_gated {insts clock band} {
    set ordered [scan_order_gated $insts $band]
    set last [expr {[llength $ordered] - 1}]
    while {$last > 0 && [scan_first_stage [lindex $ordered $last] $clock]} {
        incr last -1
    }
    if {$last != [llength $ordered] - 1} {
        set ordered [concat [lrange $ordered 0 $last-1] [lrange $ordered $last+1 end] [list [lindex $ordered $last]]]
    }
    return $ordered
}

# Top chains. Chains 0 to ring_chain - 1 are on clk and chain ring_chain on ring_clk. Chain k on clk
# runs through the top's flops nearest slice k, then slice k's chain 0; with fewer slices than clk
# chains, each chain left over takes half of the largest group of top flops, ordered, and ends at
# its own scan-out port. The ring_clk chain runs through the top's ring flops, then every slice's
# chain 1 in ring order. Slices are found by their master and numbered by the instance name's last
# digits.
proc scan_stitch_top {block_master clock ring_clock ring_chain band} {
    set block [ord::get_db_block]
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $block_master && [regexp {u_slice([0-9]+)$} [$inst getName] -> index]} {
            dict set slices $index $inst
        }
    }
    set count [dict size $slices]
    if {$count > $ring_chain} {
        error "scan: $count slices for $ring_chain chains on $clock"
    }
    set by_clock {}
    foreach inst [scan_flops] {
        dict lappend by_clock [clock_source [iterm_of $inst CLK]] $inst
    }

    # Each top flop on clk joins the chain of the slice whose scan-in pin lies nearest
    set groups {}
    foreach inst [dict get $by_clock $clock] {
        lassign [$inst getLocation] x y
        set best ""
        set distance 0
        dict for {index slice} $slices {
            set pin [[iterm_of $slice "scan_in\[0\]"] getBBox]
            set d [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
            if {$best eq "" || $d < $distance} {
                set best $index
                set distance $d
            }
        }
        dict lappend groups $best $inst
    }

    # Chains without a slice take half of the largest group
    for {set index $count} {$index < $ring_chain} {incr index} {
        set largest ""
        dict for {key flops} $groups {
            if {$largest eq "" || [llength $flops] > [llength [dict get $groups $largest]]} {
                set largest $key
            }
        }
        set ordered [scan_order [dict get $groups $largest] $band]
        set half [expr {[llength $ordered] / 2}]
        if {!$half} {
            error "scan: too few top flops on $clock for $ring_chain chains"
        }
        dict set groups $index [lrange $ordered 0 $half-1]
        dict set groups $largest [lrange $ordered $half end]
    }

    set stitched 0
    for {set index 0} {$index < $ring_chain} {incr index} {
        set flops {}
        if {[dict exists $groups $index]} {
            set flops [scan_order_chain_gated [dict get $groups $index] $clock $band]
        }
        if {$index < $count} {
            set slice [dict get $slices $index]
            set elements [concat $flops [list [list $slice "scan_in\[0\]" "scan_out\[0\]"]]]
            set tail "then [$slice getName]"
        } else {
            set elements $flops
            set tail "only"
        }
        scan_link $elements "scan_in\[$index\]" "scan_out\[$index\]"
        puts "scan: chain $index on $clock, [llength $flops] top flops $tail"
        incr stitched [llength $flops]
    }

    set flops [scan_order_chain_gated [dict get $by_clock $ring_clock] $ring_clock $band]
    set elements $flops
    for {set index 0} {$index < $count} {incr index} {
        lappend elements [list [dict get $slices $index] "scan_in\[1\]" "scan_out\[1\]"]
    }
    scan_link $elements "scan_in\[$ring_chain\]" "scan_out\[$ring_chain\]"
    puts "scan: chain $ring_chain on $ring_clock, [llength $flops] top flops, then chain 1 of $count slices"
    incr stitched [llength $flops]

    dict for {other left} $by_clock {
        if {$other ne $clock && $other ne $ring_clock} {
            error "scan: [llength $left] flops on '$other' are on no chain"
        }
    }
    return $stitched
}

# Shift order against the built clock tree. Within each window of a chain the flops run from the
# latest clock arrival to the earliest, so that a shift step launches no earlier than it captures
# and needs fewer hold buffers. The chain's first and last flops stay in place.
proc scan_chain_repeater {inst} {
    set master [[$inst getMaster] getName]
    foreach pattern {BUF* INV* HB*} {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# The flop whose QN reaches a net through repeaters, or ""
proc scan_chain_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match "SDFH*" [[$inst getMaster] getName]]} {
            return $inst
        }
        if {![scan_chain_repeater $inst]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Flops of the chain from a scan-in port, in order
proc scan_chain_flops {scan_in} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $scan_in] getNet]
    set flops {}
    set seen [dict create]
    while {1} {
        set next ""
        set stack [list $net]
        while {[llength $stack]} {
            set current [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next $inst
                } elseif {[scan_chain_repeater $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend stack [$output getNet]
                        }
                    }
                }
            }
        }
        if {$next eq "" || [dict exists $seen [$next getName]]} {
            break
        }
        dict set seen [$next getName] 1
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

proc scan_clock_arrival {inst} {
    set value [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
    if {$value eq ""} {
        return 0.0
    }
    return $value
}

# Repeaters left driving nothing once their scan inputs moved, and their nets
proc scan_remove_idle_repeaters {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![scan_chain_repeater $inst]} {
                continue
            }
            set out [$inst findITerm Y]
            if {$out eq "NULL"} {
                continue
            }
            set net [$out getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

proc scan_reorder_by_arrival {scan_in window} {
    set flops [scan_chain_flops $scan_in]
    set count [llength $flops]
    set ordered [list [lindex $flops 0]]
    for {set start 1} {$start < $count - 1} {incr start $window} {
        set stop [expr {min($start + $window, $count - 1) - 1}]
        set keyed {}
        foreach inst [lrange $flops $start $stop] {
            lappend keyed [list [scan_clock_arrival $inst] $inst]
        }
        foreach item [lsort -real -decreasing -index 0 $keyed] {
            lappend ordered [lindex $item 1]
        }
    }
    lappend ordered [lindex $flops end]
    set moved 0
    for {set index 1} {$index < [llength $ordered]} {incr index} {
        set inst [lindex $ordered $index]
        set previous [lindex $ordered $index-1]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL" && [scan_chain_source [$si getNet]] eq $previous} {
            continue
        }
        $si disconnect
        $si connect [[$previous findITerm QN] getNet]
        incr moved
    }
    set removed [scan_remove_idle_repeaters]
    puts "scan: $scan_in, [llength $ordered] of $count flops, $moved scan inputs moved, $removed repeaters removed"
}
