# Clock tree procedures

proc is_repeater_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match "BUF*" $master] || [string match "INV*" $master] || [string match "CKINV*" $master]}]
}

# The clock gate that drives a macro's clock net alone, or ""
proc macro_clock_gate {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        return ""
    }
    set gate [$driver getInst]
    if {![string match "ICG*" [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
        return ""
    }
    return $gate
}

# Take every macro's clock pin off its net; returns {instance pin net} for each. A pin driven by a
# clock gate of its own stays: the tree builder then balances the gate's branch against the
# registers (layout trial T1: the gated macros' clocks 219 to 230 ps at SS, the registers 218 to
# 250 ps).
proc detach_macro_clocks {} {
    set detached {}
    set gated 0
    foreach inst [macro_insts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$net eq "NULL" || $pin ni {clk CLK}} {
                continue
            }
            if {[macro_clock_gate $net] ne ""} {
                incr gated
                continue
            }
            lappend detached [list $inst [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
    puts "clock: [llength $detached] macro clock pins taken off their nets, $gated left on their own clock gates"
    return $detached
}

# Nets of the tree below a net, through the tree's buffers and inverters
proc tree_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![is_repeater_cell $inst]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[tree_nets [$output getNet]]
            }
        }
    }
    return $found
}

# Hang each macro's clock pin on the register tree that grew from its old net. The pin gets a
# buffer of its own beside it, driven from the net above the nearest leaf, so that it sits at the
# leaf's depth; a 25 fF SRAM clock pin hung on a leaf itself slowed that leaf's edge to 200 ps.
# A leaf is a tree net that reaches register clock pins.
proc attach_macro_clocks {detached buffer_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    if {$master eq "NULL"} {
        error "clock: no cell $buffer_master"
    }
    foreach item $detached {
        lassign $item inst pin name
        set root [$block findNet $name]
        set iterm [$inst findITerm $pin]
        set place [$iterm getBBox]
        set best ""
        set distance 0
        foreach net [tree_nets $root] {
            set sinks 0
            foreach load [$net getITerms] {
                set load_master [[$load getInst] getMaster]
                if {![$load isOutputSignal] && [$load_master isSequential] && ![$load_master isBlock]} {
                    incr sinks
                }
            }
            set driver [$net getFirstOutput]
            if {!$sinks || $driver eq "NULL"} {
                continue
            }
            set box [$driver getBBox]
            set d [expr {abs([$box xMin] - [$place xMin]) + abs([$box yMin] - [$place yMin])}]
            if {$best eq "" || $d < $distance} {
                set best $net
                set distance $d
            }
        }
        if {$best eq ""} {
            error "clock: no register leaf under $name for [$inst getName]/$pin"
        }

        # The net that feeds the leaf's driver
        set leaf_driver [[$best getFirstOutput] getInst]
        set source ""
        foreach input [$leaf_driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set source [$input getNet]
            }
        }
        if {$source eq ""} {
            error "clock: the driver of [$best getName] has no input net"
        }

        # Buffer beside the pin, outside the macro's halo on its pin edge; legalised later
        set macro_box [$inst getBBox]
        set offset [dbu 1.5]
        if {[$place xMin] - [$macro_box xMin] < [$macro_box xMax] - [$place xMax]} {
            set x [expr {[$macro_box xMin] - $offset - [$master getWidth]}]
        } else {
            set x [expr {[$macro_box xMax] + $offset}]
        }
        set y [$place yMin]
        set buffer_name "clkbuf_[string map {. _} [$inst getName]]"
        set buffer [odb::dbInst_create $block $master $buffer_name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${buffer_name}_net"]
        $net setSigType CLOCK
        foreach buffer_pin [$buffer getITerms] {
            set type [[$buffer_pin getMTerm] getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} {
                continue
            }
            if {[$buffer_pin isOutputSignal]} {
                $buffer_pin connect $net
            } else {
                $buffer_pin connect $source
            }
        }
        $iterm connect $net
        puts "clock: [$inst getName]/$pin on $buffer_name from [$source getName], above leaf [$best getName] [format %.1f [um $distance]] um away"
    }
    connect_supplies
}

proc flow_report_clocks {stage} {
    set file [flow_out reports/$stage.clocks.rpt]
    file mkdir [file dirname $file]
    report_clock_skew -digits 1 > $file
    report_clock_latency -digits 1 >> $file
    set handle [open $file a]
    foreach line [register_arrivals] {
        puts "flow: $stage $line"
        puts $handle $line
    }
    close $handle
}

# Clock arrival at every register and SRAM clock pin, by clock: the late arrival (slow corner) and
# the early one (fast corner), as least, mean and most over the pins, in ps. A hardened block's clock
# pins (the setup's block_master) are left out; report_block_balance covers them.
proc register_arrivals {} {
    set late [dict create]
    set early [dict create]
    set blocks {}
    if {[info exists ::block_master]} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $::block_master} {
                lappend blocks [$inst getName]
            }
        }
    }
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
        if {[get_full_name [get_property $pin instance]] in $blocks} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} {
            continue
        }
        set name [get_full_name [lindex $clocks 0]]
        dict lappend late $name [get_property $pin arrival_max_rise]
        dict lappend early $name [get_property $pin arrival_min_rise]
    }
    set lines {}
    dict for {name values} $late {
        lappend lines [format "clock %s %d pins: late arrival %s, early arrival %s" $name [llength $values] \
            [spread $values] [spread [dict get $early $name]]]
    }
    return $lines
}

proc spread {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [format "least %.1f mean %.1f most %.1f skew %.1f ps" [lindex $sorted 0] \
        [expr {$sum / [llength $values]}] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# Clock tree path tables of one clock pin in a hardened block's timing view:
# {slews minimum maximum}, rise values against the pin's input slew, un-derated. The view is read
# line by line: the pin's group, then each table's timing type, template and values.
proc clock_tree_paths {lib_file pin} {
    set handle [open $lib_file]
    set lines [split [read $handle] "\n"]
    close $handle
    set templates [dict create]
    set template ""
    set in_pin 0
    set kind ""
    set tables [dict create]
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^lu_table_template\((\w+)\)} $line -> name]} {
            set template $name
        } elseif {$template ne "" && [regexp {^index_1\("([^"]*)"\)} $line -> values]} {
            dict set templates $template [split $values ,]
            set template ""
        } elseif {[regexp {^pin\((.*)\)} $line -> name]} {
            set in_pin [expr {[string trim $name {"}] eq $pin}]
        } elseif {$in_pin && [regexp {^timing_type : (min|max)_clock_tree_path;} $line -> which]} {
            set kind $which
        } elseif {$in_pin && $kind ne "" && [regexp {^cell_rise\((\w+)\)} $line -> name]} {
            dict set tables $kind template $name
        } elseif {$in_pin && $kind ne "" && [regexp {^values\("([^"]*)"\)} $line -> values]} {
            dict set tables $kind values [split $values ,]
            set kind ""
        }
    }
    set result {}
    foreach which {min max} {
        if {![dict exists $tables $which values]} {
            error "clock: no ${which}_clock_tree_path table for $pin in $lib_file"
        }
    }
    set name [dict get $tables max template]
    if {![dict exists $templates $name]} {
        error "clock: no template $name in $lib_file"
    }
    return [list [dict get $templates $name] [dict get $tables min values] [dict get $tables max values]]
}

proc interpolate {index values x} {
    set last [expr {[llength $index] - 1}]
    if {$x <= [lindex $index 0]} {
        return [lindex $values 0]
    }
    for {set i 1} {$i <= $last} {incr i} {
        set x1 [lindex $index $i]
        if {$x <= $x1 || $i == $last} {
            set x0 [lindex $index $i-1]
            set y0 [lindex $values $i-1]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
        }
    }
}

# Mean register arrival of each clock, late and early, in ps: {clock {late early}}. A hardened
# block's abstract writes it for its parent (flow/abstract.tcl).
proc register_mean_arrivals {} {
    set found [dict create]
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} {
            continue
        }
        set name [get_full_name [lindex $clocks 0]]
        dict lappend found $name [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    set means [dict create]
    dict for {name pairs} $found {
        set late [mean [lmap pair $pairs {lindex $pair 0}]]
        set early [mean [lmap pair $pairs {lindex $pair 1}]]
        dict set means $name [list $late $early]
    }
    return $means
}

# A block's mean register arrival of one clock, late, from the file that its abstract wrote
proc block_register_mean {clock_file clock} {
    set handle [open $clock_file]
    set lines [split [read $handle] "\n"]
    close $handle
    foreach line $lines {
        if {[lindex $line 0] eq $clock} {
            return [lindex $line 1]
        }
    }
    error "clock: no line for $clock in $clock_file"
}

# The top's registers against the slices' mean register arrival (design review, DR-10), at the slow
# corner, late. A slice's mean register arrival is its clock pin's arrival plus the block's own mean
# register arrival, as its abstract measured it with no slew at the pin, plus what the pin's slew
# adds. The slew's share comes from the middle of the timing view's clock tree paths, scaled by the
# late derate. The middle of those paths alone is no mean: the fastest path ends at an SRAM, and
# it put the slices' registers 10 ps early (layout L16 against its flat timing).
proc report_block_balance {stage block_master lib_file clock_file late_derate budget} {
    lassign [clock_tree_paths $lib_file clk] index minimum maximum
    set own_mean [block_register_mean $clock_file clk]
    set still [expr {([interpolate $index $minimum 0.0] + [interpolate $index $maximum 0.0]) / 2}]
    set pins {}
    set means {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $block_master} {
            continue
        }
        set pin [get_pins [$inst getName]/clk]
        set arrival [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max_rise]
        set middle [expr {([interpolate $index $minimum $slew] + [interpolate $index $maximum $slew]) / 2}]
        set inside [expr {$own_mean + $late_derate * ($middle - $still)}]
        lappend pins $arrival
        lappend means [expr {$arrival + $inside}]
        puts [format "flow: %s %s clock pin %.1f ps, slew %.1f ps, register mean %.1f ps" $stage [$inst getName] $arrival $slew [expr {$arrival + $inside}]]
    }
    set top {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
        if {[get_property [get_property $pin instance] ref_name] eq $block_master} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] && [get_full_name [lindex $clocks 0]] eq "clk"} {
            lappend top [get_property $pin arrival_max_rise]
        }
    }
    set block_mean [mean $means]
    set top_mean [mean $top]
    set pin_spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
    set offset [expr {$top_mean - $block_mean}]
    puts [format "flow: %s balance: top registers' mean %.1f ps, slices' register mean %.1f ps, offset %.1f ps (budget %.0f), slice clock pins within %.1f ps" \
        $stage $top_mean $block_mean $offset $budget $pin_spread]
    return $offset
}

# One buffer in front of each hardened block's clock pin, beside the pin on the side away from the
# block, so that the block's registers clock later by the buffer's delay
proc delay_block_clocks {block_master pin buffer_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    if {$master eq "NULL"} {
        error "clock: no cell $buffer_master"
    }
    set gap [dbu 1.0]
    set made {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $block_master} {
            continue
        }
        set iterm [$inst findITerm $pin]
        set source [$iterm getNet]
        set place [$iterm getBBox]
        set box [$inst getBBox]
        if {[$place yMax] - [$box yMin] > [$box yMax] - [$place yMin]} {
            set y [expr {[$box yMax] + $gap}]
        } else {
            set y [expr {[$box yMin] - $gap - [$master getHeight]}]
        }
        set name "clkdelay_[$inst getName]"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [$place xMin] $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        foreach buffer_pin [$buffer getITerms] {
            set type [[$buffer_pin getMTerm] getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} {
                continue
            }
            if {[$buffer_pin isOutputSignal]} {
                $buffer_pin connect $net
            } else {
                $buffer_pin connect $source
            }
        }
        $iterm disconnect
        $iterm connect $net
        puts "clock: [$inst getName]/$pin behind $name from [$source getName]"
        lappend made $name
    }
    connect_supplies
    # Repair would take these buffers out again as doing nothing for the data
    set_dont_touch [get_cells $made]
}

proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}
