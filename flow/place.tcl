# Placement: a first global placement, scan stitching by location, global placement again with the
# chains, electrical repair and detailed placement

source [file join $::env(FLOW_BLOCK_DIR) setup.tcl]
source [file join [file dirname [info script]] lib common.tcl]

flow_load 2_floorplan

# First global placement, to order the chains
flow_global_placement -density $place_density -skip_io

# Scan chains
if {[info exists scan_chains]} {
    scan_stitch $scan_chains $scan_band
} else {
    scan_stitch_top $block_master clk ring_clk $scan_clock_chains $scan_band
}

# Input buffers: each input port that switches drives one buffer at its pin, not logic. Later
# repairs keep them, since they would otherwise take out a buffer that gains no time.
flow_keep_port_buffers
buffer_ports -inputs
# Input buffers stand apart along their rows where a level asks for it. The slice's north-edge port
# buffers switch with every beat, and packed between two M5 straps they drew 4.5 mV of static drop
# on one M1 rail (layout L13, against 2.4 mV one row lower).
if {[info exists port_buffer_padding]} {
    set buffers [input_port_buffers]
    set_placement_padding -instances [get_cells $buffers] -left $port_buffer_padding -right $port_buffer_padding
    puts "flow: [llength $buffers] input port buffers padded by $port_buffer_padding sites on each side"
}
# Output ports of a level that names them get a buffer of their own between their logic and the pin
if {[info exists output_port_buffers]} {
    lassign $output_port_buffers patterns master
    buffer_output_ports $patterns $master
}

# South port buffers of the top into the spine above their pins, fixed ahead of the placement
# that buffers and sizes for timing
if {[info exists south_buffer_row]} {
    set spine_low [um [[[ord::get_db] findMaster $block_master] getHeight]]
    place_south_port_buffers [expr {$spine_low + $south_buffer_row}] $south_buffer_master
}

# Global placement with the chains
flow_global_placement -density $place_density -timing_driven -routability_driven

# Electrical repair
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
flow_repair_design

# Detailed placement
detailed_placement

# Setup repair where a level asks for it, on the legal placement. At the top, the input and output
# ports' budgets leave half a cycle or less inside, and the egress ready fans out to every bit of
# its port's output register: only sizing and buffering bring the placed design within the clock.
if {[info exists place_setup_repair]} {
    estimate_parasitics -placement
    flow_repair_setup_in_place $place_setup_repair
    detailed_placement
}

# Repair on a global route of the placement, where a level asks for it: long nets get their
# repeaters from the wires and layers that routing gives them, not from the placement's estimate,
# so that placed timing holds at the stage's global route
if {[info exists place_route_repair] && $place_route_repair} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    global_route -allow_congestion
    estimate_parasitics -global_routing
    flow_report_timing 3_place.routed_before_repair
    flow_repair_design
    flow_repair_setup_in_place $place_setup_repair
    detailed_placement
    estimate_parasitics -global_routing
    flow_report_timing 3_place.routed
}
check_placement

# Placement regions have done their work once the cells stand. They are taken off here, since clock
# tree and repair cells join no region and would otherwise be kept out of them, far from the cells
# they serve.
release_regions

check_constraints 3_place
check_supplies
estimate_parasitics -placement
flow_report_timing 3_place
flow_report_area 3_place
flow_save 3_place

# Netlist for the equivalence proof, without taps and without the scan outputs, which the RTL ties low
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [list $tap_master] [flow_out 3_place.proof.v]
