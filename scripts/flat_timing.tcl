# Flat timing of kells_fra and its slice instances at one corner

source [file join [file dirname [info script]] .. flow lib common.tcl]

set corner [flow_env FLAT_CORNER]
set report_file [flow_env FLAT_REPORT]
set insertion_limit [flow_env FLAT_INSERTION_LIMIT]
set skew_limit [flow_env FLAT_SKEW_LIMIT]
set unannotated_limit [flow_env FLAT_UNANNOTATED_LIMIT]
set path_count 10
set mode [flow_env FLAT_MODE]
set label [string toupper $corner]

set lines {}
set details {}
set faults {}

proc line {text} {
    lappend ::lines $text
}

proc fault {text} {
    lappend ::faults $text
    line "FAULT: $text"
}

# Runs one part of the report; an error in it is a fault of the check, never a skip
proc section {name body} {
    line ""
    line $name
    if {[catch {uplevel 1 $body} message]} {
        fault "$name could not be computed: $message"
    }
}

proc ps {value} {
    return [format %.1f $value]
}

proc signed {value} {
    return [format %+.1f $value]
}

# What a report command prints; the command runs in a scope of its own, so it comes as a list
proc captured {command} {
    with_output_to_variable text $command
    return $text
}

# {count least mean most}
proc spread_of {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [llength $values] [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

proc spread_text {values} {
    lassign [spread_of $values] count least mean most
    return [format "%6d  %7.1f  %7.1f  %7.1f  %6.1f" $count $least $mean $most [expr {$most - $least}]]
}

# The design that a pin belongs to: a slice instance or the top
proc design_of {name} {
    foreach instance $::slices {
        if {[string first "$instance/" $name] == 0} {
            return $instance
        }
    }
    return kells_fra
}

# Views of one corner. No LEF is read, so the netlists link from Liberty alone and keep the hierarchy.
define_corners $corner
foreach lib [flow_env FLOW_LIBS_[string toupper $corner]] {
    read_liberty -corner $corner $lib
}
foreach lib [flow_env FLOW_MACRO_LIBS] {
    read_liberty -corner $corner $lib
}
read_verilog [flow_env FLAT_TOP_NETLIST]
read_verilog [flow_env FLAT_SLICE_NETLIST]
link_design kells_fra

line "Flat timing of kells_fra, mode $mode, corner $label"
line "top netlist  [flow_env FLAT_TOP_NETLIST]"
line "slice netlist [flow_env FLAT_SLICE_NETLIST]"
line "top SPEF     [flow_env FLAT_TOP_SPEF]"
line "slice SPEF   [flow_env FLAT_SLICE_SPEF]"
line "constraints  [flow_env FLAT_SDC], propagated clocks"

# Link
set slices {}
section "Link" {
    foreach cell [get_cells -filter "ref_name == kells_slice" *] {
        if {![get_property $cell is_hierarchical]} {
            fault "[get_full_name $cell] is a box, not the slice netlist"
        }
        lappend slices [get_full_name $cell]
    }
    set slices [lsort -dictionary $slices]
    line "slice instances: [llength $slices] ([join $slices {, }])"
    if {![llength $slices]} {
        fault "no kells_slice instance in the top netlist"
    }

    # Fillers and taps have no timing view; any other cell without one would cut paths
    set boxes [get_cells -quiet -hierarchical -filter {liberty_cell == NULL && is_hierarchical == false && ref_name !~ FILLER* && ref_name !~ TAPCELL* && ref_name !~ DECAP*} *]
    line "leaf cells without a timing view, fillers and taps aside: [llength $boxes]"
    if {[llength $boxes]} {
        fault "[llength $boxes] cells have no timing view, such as [get_full_name [lindex $boxes 0]]"
    }
}

# Parasitics: the top's own, and the slice's once per instance
section "Parasitics" {
    read_spef -corner $corner [flow_env FLAT_TOP_SPEF]
    foreach instance $slices {
        read_spef -corner $corner -path $instance [flow_env FLAT_SLICE_SPEF]
    }

    set text [captured {report_parasitic_annotation -report_unannotated}]
    set unannotated {}
    set found ""
    set partial ""
    foreach row [split $text "\n"] {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $row -> count]} {
            set found $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $row -> count]} {
            set partial $count
        } elseif {[regexp {^\s+(\S+)$} $row -> name] && $partial eq ""} {
            lappend unannotated $name
        } elseif {[string trim $row] ne "" && $partial eq ""} {
            error "unparsed line of the annotation report: $row"
        }
    }
    if {$found eq "" || $partial eq "" || $found != [llength $unannotated]} {
        error "annotation report not read: $found drivers counted, [llength $unannotated] listed"
    }
    if {$partial} {
        fault "$partial drivers are annotated only in part"
    }

    # A driver whose net has no load carries no timing; the rest count against the limit
    set loaded [dict create kells_fra 0]
    set dangling [dict create kells_fra 0]
    foreach instance $slices {
        dict set loaded $instance 0
        dict set dangling $instance 0
    }
    foreach name $unannotated {
        # A top port has no pin of an instance and is counted as loaded
        set pin [get_pins -quiet $name]
        set loads 1
        if {$pin ne ""} {
            set loads 0
            set edges [[lindex [$pin vertices] end] out_edge_iterator]
            while {[$edges has_next]} {
                if {[[$edges next] role] eq "wire"} {
                    incr loads
                }
            }
            $edges finish
        }
        if {$loads} {
            dict incr loaded [design_of $name]
        } else {
            dict incr dangling [design_of $name]
        }
    }
    line "drivers without parasitics (limit $unannotated_limit with loads, per design):"
    line [format "  %-10s  %10s  %10s" design "with loads" "no load"]
    dict for {design count} $loaded {
        line [format "  %-10s  %10d  %10d" $design $count [dict get $dangling $design]]
    }
    dict for {design count} $loaded {
        if {$count > $unannotated_limit} {
            fault "$design: $count drivers with loads have no parasitics (limit $unannotated_limit)"
        }
    }
}

# Constraints. The port budgets count from the register nearest the mean clock arrival, which here
# is the mean over every flop of the flat design, not over the top's own registers as in the top's
# layout; port paths therefore differ from the top's own figures by the difference of those means.
section "Constraints" {
    set ::clock_tree_built 1
    read_sdc [flow_env FLAT_SDC]
    set_propagated_clock [all_clocks]
    line "clocks: [lmap clock [all_clocks] {get_full_name $clock}]"
    line "port budgets count from the mean clock arrival over all flops of the flat design"
}

# Slack over every path group
section "Slack" {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    line "setup worst [signed $setup] ps, total negative [ps [total_negative_slack -max]] ps"
    line "hold  worst [signed $hold] ps, total negative [ps [total_negative_slack -min]] ps"
    if {$setup < 0} {
        fault "setup slack [signed $setup] ps"
    }
    if {$hold < 0} {
        fault "hold slack [signed $hold] ps"
    }
    lappend details "Worst setup paths (3)" [captured {report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 1}]
    lappend details "Worst hold paths (3)" [captured {report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1}]
}

# Paths across the slice boundary: through every slice input but the clocks, and through every
# slice output
# Worst slack of the paths that start or end at each group of ports, against its I/O delays
proc port_slack {ports end delay} {
    if {$end eq "from"} {
        set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    } else {
        set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

section "Ports" {
    line "group                       setup     hold   (ps)"
    foreach {port_group port_end port_pattern} {
        "ingress inputs"  from {ig*}
        "ingress outputs" to   {ig*}
        "egress inputs"   from {eg*}
        "egress outputs"  to   {eg*}
        "ring inputs"     from {ring_in*}
        "ring outputs"    to   {ring_out*}
    } {
        if {$port_end eq "from"} {
            set port_list [get_ports -quiet $port_pattern -filter "direction == input"]
        } else {
            set port_list [get_ports -quiet $port_pattern -filter "direction == output"]
        }
        if {![llength $port_list]} {
            fault "no $port_group match $port_pattern"
            continue
        }
        set port_setup [port_slack $port_list $port_end max]
        set port_hold [port_slack $port_list $port_end min]
        if {$port_setup eq "" || $port_hold eq ""} {
            fault "no timed path at the $port_group"
            continue
        }
        line [format "%-24s %8s %8s   %d ports" $port_group [signed $port_setup] [signed $port_hold] [llength $port_list]]
    }
}

section "Paths across the slice boundary" {
    set into {}
    set out_of {}
    foreach instance $slices {
        foreach pin [get_pins -of_objects [get_cells $instance]] {
            set port [get_property $pin name]
            if {$port in {clk ring_clk}} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                lappend into $pin
            } else {
                lappend out_of $pin
            }
        }
    }
    line "slice pins: [llength $into] inputs, [llength $out_of] outputs, clock pins aside"
    if {![llength $into] || ![llength $out_of]} {
        error "no slice pins found"
    }

    # Setup is the slow corner's check and hold the fast one's; both are listed at each corner
    set main [expr {$corner eq "ff" ? "min" : "max"}]
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        foreach {way pins} [list into $into "out of" $out_of] {
            set ends [find_timing_paths -path_delay $side -through $pins -group_path_count $path_count \
                -endpoint_path_count 1 -sort_by_slack]
            set ends [lrange $ends 0 [expr {$path_count - 1}]]
            line "$check, $way the slices: [llength $ends] worst paths"
            line [format "  %8s  %-55s  %s" slack(ps) startpoint endpoint]
            foreach end $ends {
                line [format "  %8s  %-55s  %s" [signed [sta::time_sta_ui [$end slack]]] \
                    [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
            }
            if {![llength $ends]} {
                fault "no $check path $way the slices"
            }
            if {$side eq $main} {
                lappend details "$check paths $way the slices" [captured [list sta::report_path_ends $ends]]
            }
        }
    }
}

# Clock arrival at every register of each clock, by kind and design
proc arrival_section {clock judged} {
    set flops [dict create]
    set srams [dict create]
    set late_all {}
    set early_all {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
            error "no arrival of $clock at $name"
        }
        if {[get_property [get_property $pin instance] is_memory]} {
            dict lappend srams late $late
            dict lappend srams early $early
            continue
        }
        dict lappend flops [design_of $name] [list $late $early $name]
        lappend late_all $late
        lappend early_all $early
    }
    if {![llength $late_all]} {
        error "no flop on $clock"
    }

    line [format "  %-22s  %6s  %7s  %7s  %7s  %6s" "" pins least mean most skew]
    set top_means {}
    set slice_means {}
    foreach design [concat kells_fra $::slices] {
        if {![dict exists $flops $design]} {
            if {$judged} {
                fault "no flop of $design on $clock"
            }
            continue
        }
        set pins [dict get $flops $design]
        set late [lmap item $pins {lindex $item 0}]
        set early [lmap item $pins {lindex $item 1}]
        line [format "  %-22s  %s" "$design late" [spread_text $late]]
        line [format "  %-22s  %s" "$design early" [spread_text $early]]
        set mean [lindex [spread_of $late] 2]
        if {$design eq "kells_fra"} {
            lappend top_means $mean
        } else {
            lappend slice_means $mean
        }
    }
    line [format "  %-22s  %s" "all flops late" [spread_text $late_all]]
    line [format "  %-22s  %s" "all flops early" [spread_text $early_all]]
    if {[dict exists $srams late]} {
        line [format "  %-22s  %s" "SRAMs late" [spread_text [dict get $srams late]]]
        line [format "  %-22s  %s" "SRAMs early" [spread_text [dict get $srams early]]]
        line [format "  %-22s  %s" "flops and SRAMs late" [spread_text [concat $late_all [dict get $srams late]]]]
        line [format "  %-22s  %s" "flops and SRAMs early" [spread_text [concat $early_all [dict get $srams early]]]]
    } elseif {$judged} {
        fault "no SRAM clock pin on $clock"
    }

    # Latest and earliest flops
    set ranked [lsort -real -index 0 [concat {*}[dict values $flops]]]
    line "  latest late arrival   [ps [lindex $ranked end 0]] ps at [lindex $ranked end 2]"
    set latest [lindex $ranked end 0]
    set ranked [lsort -real -index 1 $ranked]
    line "  earliest early arrival [ps [lindex $ranked 0 1]] ps at [lindex $ranked 0 2]"
    line "  latest late minus earliest early arrival, OCV included: [ps [expr {$latest - [lindex $ranked 0 1]}]] ps"
    if {[llength $top_means] && [llength $slice_means]} {
        set slice_mean [lindex [spread_of $slice_means] 2]
        line "  top flops' mean late arrival minus the slices' mean: [signed [expr {[lindex $top_means 0] - $slice_mean}]] ps"
    }
    return [list [spread_of $late_all] [spread_of $early_all]]
}

section "Clock arrival" {
    line "Arrival of the rising clock edge at each register's clock pin, from the clock's port at"
    line "time 0, through the SDC's port driver, with the SDC's derates: late (the launch side of a"
    line "setup check) and early (the capture side). Insertion is the latest late arrival over all"
    line "flops. Skew is the latest minus the earliest arrival over all flops, on the late and on the"
    line "early arrivals apart; the larger is judged. SRAM clock pins are listed apart and not judged."
    line "Times in ps."

    # Every edge-triggered register must belong to a rising clock edge to be counted
    set total [llength [all_registers -edge_triggered -clock_pins]]
    set counted 0
    foreach clock [all_clocks] {
        incr counted [llength [all_registers -rise_clock $clock -edge_triggered -clock_pins]]
    }
    line "registers: $total edge-triggered, $counted on a rising clock edge"
    if {$counted != $total} {
        fault "[expr {$total - $counted}] registers are on no rising clock edge"
    }

    line ""
    line "clk (judged, limits: insertion $insertion_limit ps, skew $skew_limit ps)"
    lassign [arrival_section clk 1] late early
    set insertion [lindex $late 3]
    set skew [tcl::mathfunc::max [expr {[lindex $late 3] - [lindex $late 1]}] [expr {[lindex $early 3] - [lindex $early 1]}]]
    if {$insertion > $insertion_limit} {
        fault "insertion [ps $insertion] ps over $insertion_limit ps"
    }
    if {$skew > $skew_limit} {
        fault "skew [ps $skew] ps over $skew_limit ps"
    }

    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        if {$name eq "clk"} {
            continue
        }
        line ""
        line "$name (listed, not judged)"
        arrival_section $name 0
    }
}

# Verdict, with the figures that were computed
set figures {}
if {[info exists insertion] && [info exists skew]} {
    lappend figures "insertion [ps $insertion] ps (limit $insertion_limit)" "skew [ps $skew] ps (limit $skew_limit)"
}
if {[info exists setup] && [info exists hold]} {
    lappend figures "setup [signed $setup] ps" "hold [signed $hold] ps"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set summary "flat: $label $verdict $mode: [join $figures {, }]"
if {[llength $faults]} {
    append summary "; [llength $faults] faults: [join $faults {; }]"
}
line ""
line $summary

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $lines "\n"]
foreach {title text} $details {
    puts $handle "\n$title\n"
    puts $handle $text
}
close $handle
puts $summary
puts "flat: report in $report_file"
if {[llength $faults]} {
    exit 1
}
