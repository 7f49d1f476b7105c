# Abstract of the top for the chip: the timing view of one corner, and at the slow corner the LEF.
# Each corner's view is written in a session of its own, since with several corners loaded every
# view would take the slow corner's clock-to-output. The slice views of the session's revision come
# in through FLOW_BLOCK_LEFS and FLOW_BLOCK_LIBS_<CORNER>.

source [file join $::env(FLOW_BLOCK_DIR) setup.tcl]
source [file join [file dirname [info script]] lib common.tcl]

set corner [flow_env FLOW_CORNER]
set folder [flow_env FLOW_VIEW_DIR]
flow_read_views [list $corner]
read_db [flow_out 6_final.odb]

# Without port drivers, which the view would count into every arc; with the built tree and the
# extracted wires, so that the clock tree paths carry the top's insertion delay to its registers
set ::sdc_no_drivers 1
set ::clock_tree_built 1
read_sdc [flow_env FLOW_SDC]
flow_parasitics_setup
set_propagated_clock [all_clocks]
flow_extract_parasitics [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]
foreach line [register_arrivals] {
    puts "flow: top abstract $corner $line"
}

file mkdir $folder
write_timing_model -corner $corner -library_name ${design_top}_$corner $folder/${design_top}_$corner.lib

# The supply: the plan ("Static IR drop") feeds the top only at its bump sites, each a 16 um pad
# centred on an M9 strap of its own net. The supply pins of the LEF are therefore the pads' footprints
# on the M9 straps of their net, one port of class BUMP a site; M8 and M9 stay obstructed elsewhere.
set pad_size 16.0

# {net {site {x0 y0 x1 y1} ...}}: the M9 wires of a site's net under its pad, clipped to the pad, in um
proc bump_ports {sites layer pad_size} {
    set block [ord::get_db_block]
    set half [expr {$pad_size / 2.0}]
    set ports [dict create]
    foreach site $sites {
        lassign $site name net_name x y
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "top_abstract: bump site $name names no net $net_name"
        }
        set pad [list [dbu [expr {$x - $half}]] [dbu [expr {$y - $half}]] [dbu [expr {$x + $half}]] [dbu [expr {$y + $half}]]]
        set rects {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                set x0 [expr {max([$box xMin], [lindex $pad 0])}]
                set y0 [expr {max([$box yMin], [lindex $pad 1])}]
                set x1 [expr {min([$box xMax], [lindex $pad 2])}]
                set y1 [expr {min([$box yMax], [lindex $pad 3])}]
                if {$x1 > $x0 && $y1 > $y0} {
                    lappend rects [list [um $x0] [um $y0] [um $x1] [um $y1]]
                }
            }
        }
        if {![llength $rects]} {
            error "top_abstract: bump site $name has no $layer wire of $net_name under its pad"
        }
        dict set ports $net_name $name $rects
    }
    return $ports
}

# Rewrites the LEF: each supply pin's ports become the bump ports, and every obstruction is clipped
# to the die, since the writer blocks whole layers a little past it
proc rewrite_top_lef {lef ports} {
    set die [[ord::get_db_block] getDieArea]
    set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
    set handle [open $lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set out {}
    set pin ""
    set skip 0
    set in_obs 0
    foreach line $lines {
        set text [string trim $line]
        if {[regexp {^PIN (\S+)$} $text -> pin]} {
            lappend out $line
            continue
        }
        if {[dict exists $ports $pin]} {
            # Inside a supply pin: keep its header lines, drop its ports, and write the bump ports
            # in their place before the pin's END
            if {$text eq "PORT"} {
                set skip 1
                continue
            }
            if {$skip} {
                if {$text eq "END"} {
                    set skip 0
                }
                continue
            }
            if {$text eq "END $pin"} {
                dict for {site rects} [dict get $ports $pin] {
                    lappend out "    PORT"
                    lappend out "      CLASS BUMP ;"
                    lappend out "      LAYER M9 ;"
                    foreach rect $rects {
                        lappend out [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
                    }
                    lappend out "    END"
                }
                set pin ""
            }
            lappend out $line
            continue
        }
        if {$text eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && $text eq "END"} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $text -> x0 y0 x1 y1]} {
            lassign $die_box dx0 dy0 dx1 dy1
            set x0 [expr {max($x0, $dx0)}]
            set y0 [expr {max($y0, $dy0)}]
            set x1 [expr {min($x1, $dx1)}]
            set y1 [expr {min($y1, $dy1)}]
            if {$x1 > $x0 && $y1 > $y0} {
                lappend out [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
            }
            continue
        }
        lappend out $line
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $out "\n"]
    close $handle
}

# LEF, at the slow corner's session: pins as placed, obstructions over every layer in use, clipped
# to the die, and the bump ports
if {$corner eq "ss"} {
    set lef $folder/$design_top.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set ports [bump_ports $bump_sites $bump_layer $pad_size]
    rewrite_top_lef $lef $ports
    dict for {net sites} $ports {
        set count 0
        dict for {site rects} $sites {
            incr count [llength $rects]
        }
        puts "flow: top abstract $net: [dict size $sites] bump ports, $count M9 rectangles"
    }
}
