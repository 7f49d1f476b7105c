# Standard-cell power of one level at TT in one activity window of the workload run

source [file join [file dirname [info script]] .. flow lib common.tcl]

set result_file [flow_env POWER_RESULT]
set window [flow_env POWER_WINDOW]
set scope [flow_env POWER_SCOPE]
set activity_file [flow_env POWER_ACTIVITY]

# Internal, switching, leakage and total power summed over cells
proc power_sum {cells scene} {
    set internal 0.0
    set switching 0.0
    set leakage 0.0
    set total 0.0
    foreach cell $cells {
        lassign [sta::instance_power $cell $scene] cell_internal cell_switching cell_leakage cell_total
        set internal [expr {$internal + $cell_internal}]
        set switching [expr {$switching + $cell_switching}]
        set leakage [expr {$leakage + $cell_leakage}]
        set total [expr {$total + $cell_total}]
    }
    return [list $internal $switching $leakage $total]
}

# Synthesis keeps the RTL names of registers only, so flops are given to units (the first level of
# the flat name) and other cells are not
proc unit_of {name} {
    set dot [string first . $name]
    if {$dot < 0} {
        return "(own)"
    }
    return [string range $name 0 [expr {$dot - 1}]]
}

proc is_kit_cell {cell} {
    return [string match *_ASAP7_75t_* [get_property $cell ref_name]]
}

# Views, final database and constraints at TT
flow_read_views tt
read_db [flow_env POWER_DB]
set ::clock_tree_built 1
read_sdc [flow_env POWER_SDC]
flow_parasitics_setup
set_propagated_clock [all_clocks]

# Parasitics of the routed metal
flow_extract_parasitics [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]

# Standard cells; fillers and taps have no pins and draw nothing
set standard_cells {}
foreach cell [get_cells *] {
    if {![is_kit_cell $cell] || [get_property $cell liberty_cell] eq ""} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $cell]] == 0} {
        continue
    }
    lappend standard_cells $cell
}

# Flops with their clock pins
set flops {}
set flop_names [dict create]
foreach cell [all_registers -cells -edge_triggered] {
    if {![is_kit_cell $cell]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            lappend flops [list [unit_of [get_full_name $cell]] $cell $pin]
            dict set flop_names [get_full_name $cell] 1
        }
    }
}

# Cells between the inputs (clocks aside) and the first registers. The bench drives random data on
# ingress ports whose tvalid is low, so at the top these switch in the idle window too.
set input_cone {}
foreach cell [get_fanout -from [all_inputs -no_clocks] -only_cells] {
    set name [get_full_name $cell]
    if {$name eq "" || [dict exists $flop_names $name] || ![is_kit_cell $cell]} {
        continue
    }
    lappend input_cone $cell
}

puts "idle_power: [llength $standard_cells] standard cells, [llength $flops] flops,\
    [llength $input_cone] cells in the input cone"
if {[llength $standard_cells] == 0 || [llength $flops] == 0} {
    error "idle_power: no standard cells or no flops found"
}

set result [open $result_file.part w]
set scene [sta::find_corner tt]

# Activity of the window
read_saif -scope $scope $activity_file
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set unannotated -1
foreach line [split $annotation \n] {
    if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
        continue
    }
    if {$source eq "unannotated"} {
        set unannotated $count
    } else {
        incr annotated $count
    }
}
if {$unannotated < 0} {
    error "idle_power: no annotation count read for $scope"
}
puts $result [join [list annotation $window $scope $annotated $unannotated] \t]

# Power by group, as the timer reports it
sta::redirect_string_begin
report_power -corner tt -digits 6
set report [sta::redirect_string_end]
puts $report
set groups 0
set group_line {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)}
foreach line [split $report \n] {
    if {[regexp $group_line $line -> group internal switching leakage total]} {
        puts $result [join [list group $window $scope $group $internal $switching $leakage $total] \t]
        incr groups
    }
}
if {$groups != 6} {
    error "idle_power: read $groups of 6 power groups for $scope"
}

# Standard cells, and the input cone
puts $result [join [concat [list cells $window $scope [llength $standard_cells]] \
    [power_sum $standard_cells $scene]] \t]
puts $result [join [concat [list cone $window $scope [llength $input_cone]] \
    [power_sum $input_cone $scene]] \t]

# Flops by unit: count, count whose clock pin toggles, clock edges per second, power
set units [dict create]
foreach entry $flops {
    lassign $entry unit cell pin
    dict lappend units $unit [list $cell [lindex [get_property $pin activity] 0]]
}
dict for {unit entries} $units {
    set cells {}
    set clocking 0
    set edges 0.0
    foreach entry $entries {
        lassign $entry cell rate
        lappend cells $cell
        if {$rate > 0} {
            incr clocking
        }
        set edges [expr {$edges + $rate}]
    }
    puts $result [join [concat [list flops $window $scope $unit [llength $cells] $clocking $edges] \
        [power_sum $cells $scene]] \t]
}

close $result
file rename -force $result_file.part $result_file
puts "idle_power: wrote $result_file"
