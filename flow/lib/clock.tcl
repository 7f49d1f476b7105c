# Clock tree procedures

proc is_repeater_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match "BUF*" $master] || [string match "INV*" $master] || [string match "CKINV*" $master]}]
}

# Take every macro's clock pin off its net; returns {instance pin net} for each
proc detach_macro_clocks {} {
    set detached {}
    foreach inst [macro_insts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$net eq "NULL" || $pin ni {clk CLK}} {
                continue
            }
            lappend detached [list $inst [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
    puts "clock: [llength $detached] macro clock pins taken off their nets"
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

# Hang each macro's clock pin on the nearest leaf of the tree that grew from its old net; a leaf
# is a tree net that reaches register clock pins
proc attach_macro_clocks {detached} {
    set block [ord::get_db_block]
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
                if {![$load isOutputSignal] && [[[$load getInst] getMaster] isSequential]} {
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
            set best $root
        }
        $iterm connect $best
        puts "clock: [$inst getName]/$pin on [$best getName], [format %.1f [um $distance]] um from its driver"
    }
}

proc flow_report_clocks {stage} {
    set file [flow_out reports/$stage.clocks.rpt]
    file mkdir [file dirname $file]
    report_clock_skew -digits 1 > $file
    report_clock_latency -digits 1 >> $file
}
