# kells_fra floorplan: outline from the slice, slices round the spine, taps, supply grid, pins, spine regions, scan flops

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib common.tcl]

flow_read_views
flow_read_netlist [flow_env FLOW_NETLIST] $design_top
flow_read_constraints

# Slices, numbered by the instance name's last digits
set slices {}
foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] ne $block_master} {
        continue
    }
    if {![regexp {u_slice([0-9]+)$} [$inst getName] -> index]} {
        error "floorplan: no place for [$inst getName]"
    }
    dict set slices $index $inst
}
set count [dict size $slices]
set columns [expr {($count + 1) / 2}]
for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $slices $index]} {
        error "floorplan: no u_slice$index among $count slices"
    }
}

# Outline
set master [[ord::get_db] findMaster $block_master]
set slice_width [um [$master getWidth]]
set slice_height [um [$master getHeight]]
set width [expr {$columns * $slice_width + ($columns - 1) * $slice_channel}]
set height [expr {2 * $slice_height + $spine_height}]
puts "flow: $count slices of $slice_width x $slice_height um in $columns columns, die $width x $height um"
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source [file join [flow_env FLOW_PLATFORM] openRoad make_tracks.tcl]

# Slices: the bottom row upright, west to east; the top row mirrored about x so that its pins face
# the spine, east to west, so that the ring runs round in index order
dict for {index inst} $slices {
    if {$index < $columns} {
        set column $index
        set y 0
        set orientation [expr {$column == 0 ? [lindex $west_column_orientations 0] : "R0"}]
    } else {
        set column [expr {$columns - 1 - ($index - $columns)}]
        set y [expr {$slice_height + $spine_height}]
        set orientation [expr {$column == 0 ? [lindex $west_column_orientations 1] : "MX"}]
    }
    set x [expr {$column * ($slice_width + $slice_channel)}]
    # A slice flipped in x keeps its M5 pins on the top's M5 tracks only if moved by the part of a
    # track pitch that the flip leaves over: (2 x track origin - slice width) modulo the pitch
    if {$orientation in {MY R180}} {
        set x [expr {$x + [flip_shift $slice_width M5]}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts "flow: [$inst getName] at $x $y $orientation"
}
flow_fail_on [check_macros_legal] "slice placement"
dict for {index inst} $slices {
    set box [$inst getBBox]
    puts [format "flow: %s outline %.3f %.3f %.3f %.3f %s" [$inst getName] [um [$box xMin]] [um [$box yMin]] \
        [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
}

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $block_halo -halo_width_y $block_halo

# Supply. The spine's M6 straps keep their phase to the spine's south edge, whatever the slice's height.
set m6_strap_offset [expr {fmod($slice_height + $m6_strap_clearance, $m6_strap_pitch)}]
top_power_grid $block_master $m5_strap_pitch $m6_strap_pitch $m6_strap_offset $m7_strap_pitch $m8_straps $m9_straps
flow_fail_on [check_bump_sites $bump_sites $bump_layer $bump_reach_x $bump_reach_y] "bump sites"

# Pins
set_routing_layers -signal $signal_layers -clock $clock_layers
set spine_low $slice_height
set spine_high [expr {$slice_height + $spine_height}]
# A group's band {from to} is a share of the spine's height, from its south edge
foreach group $pin_groups {
    lassign $group edge band patterns
    lassign $band from to
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set low [expr {$spine_low + $from * $spine_height}]
    set high [expr {$spine_low + $to * $spine_height}]
    set_io_pin_constraint -pin_names $names -region $edge:$low-$high
}

# South pins in one row on M7 tracks: clk, ring_clk and rst_n at the centre, the ring and scan
# ports beside them, half to each side. A pin never lands on one of the top's M7 supply straps.
set names {}
foreach pattern $south_sides {
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
}
set half [expr {[llength $names] / 2}]
set order [concat [lrange $names 0 $half-1] $south_centre [lrange $names $half end]]
set straps [supply_spans $south_layer]
set step [dbu $south_pitch]
set x [expr {[dbu [expr {$width / 2}]] - ([llength $order] / 2) * $step}]
foreach name $order {
    while {![span_free $straps $x [dbu 0.3]]} {
        incr x [dbu 0.064]
    }
    place_pin -pin_name $name -layer $south_layer -location [list [um $x] 0] -force_to_die_boundary
    incr x $step
}
place_pins -hor_layers $pin_layers_along -ver_layers $pin_layers_across -exclude top:* -exclude bottom:*

# Scan flops of the top's own logic
scan_swap_flops scan_en

# Spine regions, after the swap, which makes the flops anew. x in shares of the die width, y in
# shares of the spine's height from its south edge.
set boxes {}
foreach region $spine_regions {
    lassign $region name from to low high patterns
    lappend boxes [list $name [expr {$from * $width}] [expr {$spine_low + $low * $spine_height}] \
        [expr {$to * $width}] [expr {$spine_low + $high * $spine_height}] $patterns]
}

# Tap strips: the cells that drive a slice's dispatch inputs stand in a strip along the spine edge
# that the slice faces, over the span of those pins
if {![info exists tap_pins]} {
    set slices_tapped {}
} else {
    set slices_tapped $slices
}
dict for {index inst} $slices_tapped {
    set x0 ""
    set x1 ""
    foreach iterm [$inst getITerms] {
        if {![string match $tap_pins [[$iterm getMTerm] getName]]} {
            continue
        }
        set box [$iterm getBBox]
        if {$x0 eq "" || [$box xMin] < $x0} {
            set x0 [$box xMin]
        }
        if {$x1 eq "" || [$box xMax] > $x1} {
            set x1 [$box xMax]
        }
    }
    if {$x0 eq ""} {
        error "floorplan: no pin $tap_pins on [$inst getName]"
    }
    set x0 [expr {max(0.0, [um $x0] - $tap_margin)}]
    set x1 [expr {min($width, [um $x1] + $tap_margin)}]
    if {$index < $columns} {
        set y0 $spine_low
        set y1 [expr {$spine_low + $tap_strip}]
    } else {
        set y0 [expr {$spine_high - $tap_strip}]
        set y1 $spine_high
    }
    lappend boxes [list tap$index $x0 $y0 $x1 $y1 [list "pins:[$inst getName]:$tap_pins"]]
}
dict for {name held} [place_regions $boxes] {
    lassign $held registers cells
    puts "flow: region $name holds $registers registers and $cells cells of their cones"
}
foreach box $boxes {
    lassign $box name x0 y0 x1 y1
    puts [format "flow: region %s x %.1f to %.1f um, y %.1f to %.1f um" $name $x0 $x1 $y0 $y1]
}

check_supplies
flow_report_area 2_floorplan
flow_save 2_floorplan
