# kells_fra floorplan: outline from the slice, slices round the spine, taps, supply grid, pins, scan flops

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib common.tcl]

flow_read_views
flow_read_netlist [flow_env FLOW_NETLIST] $design_top
flow_read_constraints

# Outline
set master [[ord::get_db] findMaster $block_master]
set slice_width [um [$master getWidth]]
set slice_height [um [$master getHeight]]
set width [expr {4 * $slice_width + 3 * $slice_channel}]
set height [expr {2 * $slice_height + $spine_height}]
puts "flow: slice $slice_width x $slice_height um, die $width x $height um"
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source [file join [flow_env FLOW_PLATFORM] openRoad make_tracks.tcl]

# Slices
set placed 0
foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] ne $block_master} {
        continue
    }
    if {![regexp {u_slice([0-9]+)$} [$inst getName] -> index]} {
        error "floorplan: no place for [$inst getName]"
    }
    lassign [dict get $slice_places $index] row column orientation
    set x [expr {$column * ($slice_width + $slice_channel)}]
    set y [expr {$row * ($slice_height + $spine_height)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts "flow: [$inst getName] at $x $y $orientation"
    incr placed
}
if {$placed != [dict size $slice_places]} {
    error "floorplan: $placed slices placed, [dict size $slice_places] planned"
}
flow_fail_on [check_macros_legal] "slice placement"

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $block_halo -halo_width_y $block_halo

# Supply
top_power_grid $block_master $m5_strap_pitch $m6_strap_pitch 10.8 21.6 21.6

# Pins
set_routing_layers -signal $signal_layers -clock $clock_layers
set spine_low $slice_height
set spine_high [expr {$slice_height + $spine_height}]
set middle_low [expr {2 * $slice_width + $slice_channel}]
set middle_high [expr {$middle_low + $slice_channel}]
foreach group $pin_groups {
    lassign $group edge band patterns
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    switch $band {
        spine {set_io_pin_constraint -pin_names $names -region $edge:$spine_low-$spine_high}
        middle {set_io_pin_constraint -pin_names $names -region $edge:$middle_low-$middle_high}
    }
}
place_pins -hor_layers $pin_layers_along -ver_layers $pin_layers_across -exclude top:*

# Scan flops of the top's own logic
scan_swap_flops scan_en

check_supplies
flow_report_area 2_floorplan
flow_save 2_floorplan
