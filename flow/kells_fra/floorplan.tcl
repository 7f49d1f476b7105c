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
        set orientation R0
    } else {
        set column [expr {$columns - 1 - ($index - $columns)}]
        set y [expr {$slice_height + $spine_height}]
        set orientation MX
    }
    set x [expr {$column * ($slice_width + $slice_channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts "flow: [$inst getName] at $x $y $orientation"
}
flow_fail_on [check_macros_legal] "slice placement"

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $block_halo -halo_width_y $block_halo

# Supply
top_power_grid $block_master $m5_strap_pitch $m6_strap_pitch $m7_strap_pitch $m8_straps $m9_straps
flow_fail_on [check_bump_sites $bump_sites $bump_layer $bump_reach_x $bump_reach_y] "bump sites"

# Pins
set_routing_layers -signal $signal_layers -clock $clock_layers
set spine_low $slice_height
set spine_high [expr {$slice_height + $spine_height}]
foreach group $pin_groups {
    lassign $group edge band patterns
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set_io_pin_constraint -pin_names $names -region $edge:$spine_low-$spine_high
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

# Spine regions, after the swap, which makes the flops anew
set boxes {}
foreach region $spine_regions {
    lassign $region name from to patterns
    lappend boxes [list $name [expr {$from * $width}] $spine_low [expr {$to * $width}] $spine_high $patterns]
}
dict for {name held} [place_regions $boxes] {
    lassign $held registers cells
    puts "flow: region $name holds $registers registers and $cells cells of their cones"
}
foreach box $boxes {
    lassign $box name x0 y0 x1 y1
    puts [format "flow: region %s from %.1f to %.1f um" $name $x0 $x1]
}

check_supplies
flow_report_area 2_floorplan
flow_save 2_floorplan
