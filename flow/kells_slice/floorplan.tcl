# kells_slice floorplan: outline, macros, taps, supply grid, pins, scan flops

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib common.tcl]

flow_read_views
flow_read_netlist [flow_env FLOW_NETLIST] $design_top
flow_read_constraints

# Outline
# The stand-in netlist takes the plan's first cell estimate in place of its own area.
if {[info exists ::env(FLOW_CELL_AREA)]} {
    set cell_area $::env(FLOW_CELL_AREA)
} else {
    set cell_area [cell_area_after_scan]
}
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[um [$tap getWidth]] * [um [$tap getHeight]]}]
lassign [size_outline $cell_area [macro_area] $utilization $aspect $width_step $height_step $tap_area $tap_distance] width height
puts "flow: cells [format %.0f $cell_area] um2, macros [format %.0f [macro_area]] um2, outline at [expr {round(100 * $utilization)}] %: $width x $height um"
# The frozen outline stands once it is set, whatever the netlist's area gives
if {[info exists frozen_outline]} {
    lassign $frozen_outline width height
    puts "flow: frozen outline $width x $height um"
}
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source [file join [flow_env FLOW_PLATFORM] openRoad make_tracks.tcl]

# Macros
foreach placed [place_macro_row $macro_row $width] {
    puts "flow: macro $placed"
}
flow_fail_on [check_macros_legal] "macro placement"
flow_fail_on [check_macro_channels $min_pin_channel {*}$back_to_back] "macro channels"

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supply
slice_power_grid $m5_strap_pitch $m6_strap_pitch

# Pins
set_routing_layers -signal $signal_layers -clock $clock_layers
place_pin -pin_name $clock_pin -layer $pin_layer_across -location [list [snap_down [expr {$width / 2}] 0.048] $height] -force_to_die_boundary
place_pin_groups $pin_groups $width $height
place_pins -hor_layers $pin_layer_along -ver_layers $pin_layer_across -exclude left:* -exclude right:* -exclude bottom:*

# Pin-access band: the slice's own wires keep out of a narrow band along the north edge, save the
# pins, so that the top's router reaches the pins from the spine
block_pin_band $pin_band $pin_layer_across $pin_band_cover $pin_band_clearance

# Scan flops
scan_swap_flops scan_en
puts "flow: utilization [format %.1f [expr {100 * [core_utilization]}]] % with taps and scan flops"

check_supplies
flow_report_area 2_floorplan
flow_save 2_floorplan
