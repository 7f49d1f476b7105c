# kells_slice ECO stage: the patched RTL's changed logic, copied into the routed base slice

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib common.tcl]

set start_db [flow_env FLOW_ECO_START]
set new_netlist [flow_env FLOW_ECO_NETLIST]
# Compare points that the equivalence checker found to differ between the base's and the new
# netlist, one a line
set changes_file [flow_env FLOW_ECO_CHANGES]
# The specification's limits on the physical ECO
set eco_max_added 150
set eco_max_moved 300
file mkdir [flow_out reports]

flow_read_views
read_db $start_db
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Fillers go now and come back after the route, as in the base's final stage. The global
# router follows every edit from here on, so that only the nets they touch are routed again.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# Places of the base's cells, to count what the ECO moves or removes
set base_places [dict create]
set base_masters [dict create]
foreach inst [$block getInsts] {
    dict set base_places [$inst getName] [$inst getLocation]
    dict set base_masters [$inst getName] [[$inst getMaster] getName]
}

# ---------------------------------------------------------------- cell models

# The two netlists are compared by simulation: registers, macros and ports are paired by name and
# take random values, and every net gets its value in each pattern.

# Each combinational output becomes a proc over the cell's inputs, on integers that hold one
# random pattern per bit. Liberty's functions here use only !, *, + and parentheses.
namespace eval cell_model {}
set cell_kind [dict create]

proc model_cell {master} {
    global cell_kind
    if {[dict exists $cell_kind $master]} {
        return [dict get $cell_kind $master]
    }
    if {[[[ord::get_db] findMaster $master] isBlock]} {
        dict set cell_kind $master macro
        return macro
    }
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell eq ""} {
        dict set cell_kind $master physical
        return physical
    }
    set inputs {}
    set outputs {}
    foreach pin [get_lib_pins -of_objects $lib_cell] {
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            lappend inputs [get_property $pin name]
        } elseif {$direction eq "output"} {
            lappend outputs [get_property $pin name] [get_property $pin function]
        }
    }
    set kind combinational
    if {[string match "ICG*" $master]} {
        set kind clock_gate
    } elseif {[[[ord::get_db] findMaster $master] isSequential]} {
        set kind register
    } elseif {[llength $outputs] == 0} {
        set kind physical
    }
    if {$kind eq "combinational"} {
        set inputs [lsort $inputs]
        foreach {pin function} $outputs {
            proc cell_model::$master.$pin $inputs [list expr [function_expr $function]]
            set ::cell_function($master.$pin) $function
        }
    }
    dict set cell_kind $master $kind
    set ::cell_inputs($master) $inputs
    return $kind
}

proc function_expr {function} {
    set words {}
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+()]|\S} $function] {
        switch -regexp -- $token {
            {^[A-Za-z_]} { lappend words "\$$token" }
            {^1$} { lappend words "-1" }
            {^0$} { lappend words "0" }
            {^!$} { lappend words "~" }
            {^\*$} { lappend words "&" }
            {^\+$} { lappend words "|" }
            {^[()]$} { lappend words $token }
            default { error "eco: unexpected '$token' in function '$function'" }
        }
    }
    return [join $words ""]
}

# ---------------------------------------------------------------- the layout's netlist

# For each design: net drivers, cell inputs, cut points (register outputs, macro outputs, input
# ports) and sinks. A register's output is its inverted state, since every flop here gives QN.
proc read_layout_netlist {} {
    global old_driver old_inputs old_outputs old_loads old_master old_cut old_cut_net old_sink old_clock
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            set old_cut([$net getName]) [list in [$bterm getName] 0]
            set old_cut_net(in:[$bterm getName]) [$net getName]
        } else {
            set old_sink(out:[$bterm getName]) [$net getName]
        }
    }
    foreach inst [$block getInsts] {
        # The database escapes the brackets of a name that came from Verilog
        set name [string map {\\\[ \[ \\\] \]} [$inst getName]]
        set ::layout_name($name) [$inst getName]
        set master [[$inst getMaster] getName]
        set kind [model_cell $master]
        if {$kind eq "physical"} {
            continue
        }
        set old_master($name) $master
        set pins {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net_name [$net getName]
            if {[$iterm isOutputSignal]} {
                set old_driver($net_name) [list $name $pin]
                dict set outputs $pin $net_name
                if {$kind eq "register"} {
                    set old_cut($net_name) [list reg $name 1]
                    set old_cut_net(reg:$name) $net_name
                } elseif {$kind eq "macro"} {
                    set old_cut($net_name) [list macro $name/$pin 0]
                    set old_cut_net(macro:$name/$pin) $net_name
                }
            } else {
                dict set pins $pin $net_name
                lappend old_loads($net_name) [list $name $pin]
            }
        }
        set old_inputs($name) $pins
        set old_outputs($name) $outputs
        switch $kind {
            register {
                set old_sink(reg:$name) [dict get $pins D]
                if {[dict exists $pins CLK]} {
                    set old_clock($name) [dict get $pins CLK]
                }
            }
            clock_gate {
                set old_sink(gate:$name) [dict get $pins ENA]
            }
            macro {
                dict for {pin net} $pins {
                    if {$pin ni {clk CLK}} {
                        set old_sink(macro:$name/$pin) $net
                    }
                }
            }
        }
    }
}

# ---------------------------------------------------------------- the new netlist

# The synthesized netlist is flat: ports, wires and cell instances with named pins; a bus pin
# takes a concatenation, most significant bit first.
proc verilog_name {word} {
    set word [string trim $word]
    if {[string index $word 0] eq "\\"} {
        return [string range $word 1 end]
    }
    return $word
}

proc read_netlist {file side} {
    upvar #0 ${side}_driver driver ${side}_inputs inputs_of ${side}_outputs outputs_of ${side}_loads loads \
        ${side}_master master_of ${side}_cut cut ${side}_cut_net cut_net ${side}_sink sink ${side}_clock clock \
        ${side}_pins pins_of
    set handle [open $file]
    set text [read $handle]
    close $handle

    foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\S+);} $text] {
        set bits [list $name]
        if {$range ne ""} {
            regexp {\[(\d+):(\d+)\]} $range -> high low
            set bits {}
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend bits "$name\[$bit\]"
            }
        }
        foreach bit $bits {
            if {$direction eq "input"} {
                set cut($bit) [list in $bit 0]
                set cut_net(in:$bit) $bit
            } else {
                set sink(out:$bit) $bit
            }
        }
    }

    foreach {- master inst body} [regexp -all -inline {\n\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*)\);} $text] {
        if {$master in {module input output wire}} {
            continue
        }
        set name [verilog_name $inst]
        set kind [model_cell $master]
        set master_of($name) $master
        set pins {}
        foreach {- pin connection} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)} $body] {
            set connection [string trim $connection]
            if {[string index $connection 0] eq "\{"} {
                set nets [regexp -all -inline {\\\S+|[^\s,{}]+} $connection]
                set width [llength $nets]
                for {set index 0} {$index < $width} {incr index} {
                    dict set pins "$pin\[[expr {$width - 1 - $index}]\]" [verilog_name [lindex $nets $index]]
                }
            } elseif {$connection ne ""} {
                dict set pins $pin [verilog_name $connection]
            }
        }
        set pins_of($name) $pins
        set inputs {}
        set outputs {}
        dict for {pin net} $pins {
            if {[is_output_pin $master $pin]} {
                set driver($net) [list $name $pin]
                dict set outputs $pin $net
                if {$kind eq "register"} {
                    set cut($net) [list reg $name 1]
                    set cut_net(reg:$name) $net
                } elseif {$kind eq "macro"} {
                    set cut($net) [list macro $name/$pin 0]
                    set cut_net(macro:$name/$pin) $net
                }
            } else {
                dict set inputs $pin $net
                lappend loads($net) [list $name $pin]
            }
        }
        set inputs_of($name) $inputs
        set outputs_of($name) $outputs
        switch $kind {
            register {
                set sink(reg:$name) [dict get $inputs D]
                set clock($name) [dict get $inputs CLK]
            }
            clock_gate {
                set sink(gate:$name) [dict get $inputs ENA]
            }
            macro {
                dict for {pin net} $inputs {
                    if {$pin ni {clk CLK}} {
                        set sink(macro:$name/$pin) $net
                    }
                }
            }
        }
    }
}

proc is_output_pin {master pin} {
    global output_pin
    if {![info exists output_pin($master/$pin)]} {
        set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
        if {$mterm eq "NULL"} {
            error "eco: $master has no pin $pin"
        }
        set output_pin($master/$pin) [expr {[$mterm getIoType] eq "OUTPUT"}]
    }
    return $output_pin($master/$pin)
}

# ---------------------------------------------------------------- values

# 8,192 patterns in 32 groups of 256. In twenty groups every cut point is drawn on its own, and
# the groups differ in how often it is 1 (from 1/32 to 31/32), so that conditions that need many
# inputs at one value are met. In the other twelve, bit k of every bus takes one shared draw, so
# that two buses are often equal and comparisons of one bus with another are met too.
set pattern_bits 8192
set pattern_mask [expr {(1 << $pattern_bits) - 1}]
set random_state 0x9E3779B97F4A7C15

proc random_word {bits} {
    global random_state
    set word 0
    for {set done 0} {$done < $bits} {incr done 64} {
        set x $random_state
        set x [expr {$x ^ ($x >> 12)}]
        set x [expr {($x ^ ($x << 25)) & 0xFFFFFFFFFFFFFFFF}]
        set x [expr {$x ^ ($x >> 27)}]
        set random_state $x
        set word [expr {($word << 64) | (($x * 0x2545F4914F6CDD1D) & 0xFFFFFFFFFFFFFFFF)}]
    }
    return $word
}

proc random_group {operation count} {
    set word [random_word 256]
    for {set i 0} {$i < $count} {incr i} {
        if {$operation eq "and"} {
            set word [expr {$word & [random_word 256]}]
        } else {
            set word [expr {$word | [random_word 256]}]
        }
    }
    return $word
}

set pattern_groups {
    own or 0  own or 0  own or 0  own or 0  own and 1  own or 1  own and 1  own or 1  own and 2  own or 2
    own and 2  own or 2  own and 3  own or 3  own and 3  own or 3  own and 4  own or 4  own or 0  own or 0
    bus or 0  bus or 0  bus or 0  bus or 0  bus and 1  bus or 1  bus and 1  bus or 1  bus or 0  bus or 0
    bus and 2  bus or 2
}

proc random_pattern {name} {
    global pattern_groups shared_word
    set bit ""
    regexp {\[([0-9]+)\][^\[]*$} $name -> bit
    set value 0
    set group 0
    foreach {kind operation count} $pattern_groups {
        if {$kind eq "bus" && $bit ne ""} {
            if {![info exists shared_word($group,$bit)]} {
                set shared_word($group,$bit) [random_group $operation $count]
            }
            set word $shared_word($group,$bit)
        } else {
            set word [random_group $operation $count]
        }
        set value [expr {($value << 256) | $word}]
        incr group
    }
    return $value
}

# Cut values by name, drawn in name order over both designs, so that a register, a macro output
# or a port gets the same patterns in each
proc draw_cut_values {} {
    global old_cut new_cut cut_value
    set names {}
    foreach net [array names old_cut] {
        lassign $old_cut($net) kind name -
        lappend names "$kind:$name"
    }
    foreach net [array names new_cut] {
        lassign $new_cut($net) kind name -
        lappend names "$kind:$name"
    }
    foreach name [lsort -unique $names] {
        # scan_en is held low: the functional mode
        if {$name eq "in:scan_en"} {
            set cut_value($name) 0
        } else {
            set cut_value($name) [random_pattern $name]
        }
    }
}

# Value of a net: cut points from the draw, logic by its cell's function. Undriven nets read 0.
proc net_value {side net} {
    upvar #0 ${side}_value value ${side}_cut cut ${side}_driver driver ${side}_inputs inputs ${side}_master master
    global cut_value
    if {[info exists value($net)]} {
        return $value($net)
    }
    if {[info exists cut($net)]} {
        lassign $cut($net) kind name inverted
        set result $cut_value($kind:$name)
        if {$inverted} {
            set result [expr {~$result}]
        }
    } elseif {$net in {1'b0 1'b1}} {
        set result [expr {$net eq "1'b1" ? -1 : 0}]
    } elseif {![info exists driver($net)]} {
        set result 0
    } else {
        if {[info exists value(busy:$net)]} {
            error "eco: combinational loop through $side net $net"
        }
        set value(busy:$net) 1
        lassign $driver($net) inst pin
        set cell $master($inst)
        set arguments {}
        foreach input $::cell_inputs($cell) {
            if {[dict exists $inputs($inst) $input]} {
                lappend arguments [net_value $side [dict get $inputs($inst) $input]]
            } else {
                lappend arguments 0
            }
        }
        set result [cell_model::$cell.$pin {*}$arguments]
        unset value(busy:$net)
    }
    set value($net) $result
    return $result
}

proc signature {value} {
    global pattern_mask
    return [expr {$value & $pattern_mask}]
}

# Clock of a register: the clock gate or port at the root of its clock net, through buffers
proc clock_root {side net} {
    upvar #0 ${side}_driver driver ${side}_master master ${side}_inputs inputs ${side}_cut cut
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[info exists cut($net)]} {
            return [lindex $cut($net) 1]
        }
        if {![info exists driver($net)]} {
            return ""
        }
        set inst [lindex $driver($net) 0]
        if {[string match "ICG*" $master($inst)]} {
            return $inst
        }
        if {![dict exists $inputs($inst) A]} {
            return ""
        }
        set net [dict get $inputs($inst) A]
    }
    return ""
}

# ---------------------------------------------------------------- supports

# Registers, macro outputs and ports that a net reads through logic. Two nets are taken as one
# function only when they agree in every pattern and read the same of these, so that a net that
# differs from another only in a case the patterns missed, through a further input, is not taken.
proc support {side net} {
    upvar #0 ${side}_support memo ${side}_cut cut ${side}_driver driver ${side}_master master \
        ${side}_inputs inputs
    if {[info exists memo($net)]} {
        return $memo($net)
    }
    if {[info exists cut($net)]} {
        lassign $cut($net) kind name -
        set result [list $kind:$name]
    } elseif {![info exists driver($net)]} {
        set result {}
    } else {
        set memo($net) {}
        set inst [lindex $driver($net) 0]
        set result {}
        foreach input [dict values $inputs($inst)] {
            lappend result {*}[support $side $input]
        }
        set result [lsort -unique $result]
    }
    set memo($net) $result
    return $result
}

proc buffer_output {cell} {
    global cell_inputs cell_function
    if {[model_cell $cell] ne "combinational" || $cell_inputs($cell) ne "A"} {
        return ""
    }
    foreach key [array names cell_function $cell.*] {
        if {$cell_function($key) eq "A"} {
            return [lindex [split $key .] end]
        }
    }
    return ""
}


# ---------------------------------------------------------------- compare

read_layout_netlist
read_netlist $new_netlist new
draw_cut_values
puts "eco: [array size old_sink] sinks in the layout, [array size new_sink] in the new netlist"

# A sink has changed when the equivalence checker lists it, when its values differ, or when it
# reads a new register, which the checker cannot pair
proc listed_sink {point} {
    global old_sink
    if {[regexp {^(.*):data$} $point -> name] && [info exists old_sink(reg:$name)]} {
        return reg:$name
    }
    if {[regexp {^(.*):[a-z]+$} $point -> name] && [info exists old_sink(gate:$name)]} {
        return gate:$name
    }
    if {[info exists old_sink(out:$point)]} {
        return out:$point
    }
    if {[regexp {^(.*)\.([^.]+)$} $point -> name pin] && [info exists old_sink(macro:$name/$pin)]} {
        return macro:$name/$pin
    }
    error "eco: the compare point $point names no sink of the layout"
}

set listed {}
set handle [open $changes_file]
foreach point [split [read $handle] "\n"] {
    if {[string trim $point] ne ""} {
        lappend listed [listed_sink [string trim $point]]
    }
}
close $handle

set new_registers_read {}
foreach sink [array names new_sink] {
    if {![info exists old_sink($sink)] && [string match "reg:*" $sink]} {
        lappend new_registers_read $sink
    }
}

set changed {}
set added_sinks {}
set removed_sinks {}
foreach sink [lsort [array names new_sink]] {
    # scan outputs are the layout's own
    if {[string match "out:scan_out*" $sink]} {
        continue
    }
    if {![info exists old_sink($sink)]} {
        lappend added_sinks $sink
        continue
    }
    set reads_new 0
    foreach register $new_registers_read {
        if {$register in [support new $new_sink($sink)]} {
            set reads_new 1
        }
    }
    if {$sink in $listed || $reads_new
        || [signature [net_value old $old_sink($sink)]] != [signature [net_value new $new_sink($sink)]]} {
        lappend changed $sink
    }
}
puts "eco: [llength $listed] sinks listed as changed by the equivalence checker"
foreach sink [array names old_sink] {
    if {![info exists new_sink($sink)] && ![string match "out:scan_out*" $sink]} {
        lappend removed_sinks $sink
    }
}

# Every register keeps its clock
foreach register [array names new_clock] {
    if {[info exists old_clock($register)]
        && [clock_root old $old_clock($register)] ne [clock_root new $new_clock($register)]} {
        error "eco: register $register changes its clock"
    }
}

puts "eco: [llength $changed] sinks changed, [llength $added_sinks] added, [llength $removed_sinks] removed"
foreach sink $changed {
    puts "eco: changed $sink"
}
foreach sink $added_sinks {
    puts "eco: added $sink"
}
if {[llength $removed_sinks]} {
    error "eco: sinks of the layout that the new netlist lacks are not handled: [lrange $removed_sinks 0 9]"
}
foreach sink $added_sinks {
    if {![string match "reg:*" $sink]} {
        error "eco: a new sink other than a register is not handled: $sink"
    }
}
if {[llength $changed] == 0 && [llength $added_sinks] == 0} {
    error "eco: the new netlist changes nothing"
}

# ---------------------------------------------------------------- patch

# Nets that an unchanged sink reads keep their function
proc protect_cones {sinks} {
    global old_sink old_driver old_inputs old_master protected
    set stack {}
    foreach sink $sinks {
        lappend stack $old_sink($sink)
    }
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lreplace $stack end end]
        if {[info exists protected($net)]} {
            continue
        }
        set protected($net) 1
        if {![info exists old_driver($net)]} {
            continue
        }
        set inst [lindex $old_driver($net) 0]
        if {[model_cell $old_master($inst)] ne "combinational"} {
            continue
        }
        foreach input [dict values $old_inputs($inst)] {
            lappend stack $input
        }
    }
}

# A pin is {inst NAME PIN} or {port NAME}; NAME as the sinks give it
proc pin_object {pin} {
    set block [ord::get_db_block]
    if {[lindex $pin 0] eq "port"} {
        return [$block findBTerm [lindex $pin 1]]
    }
    set inst [$block findInst $::layout_name([lindex $pin 1])]
    return [$inst findITerm [lindex $pin 2]]
}

proc pin_net {pin} {
    set net [[pin_object $pin] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    return [$net getName]
}

proc connect_pin {pin net_name} {
    global touched
    set object [pin_object $pin]
    set old [$object getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} {
            return
        }
        set touched([$old getName]) 1
        $object disconnect
    }
    set touched($net_name) 1
    $object connect [[ord::get_db_block] findNet $net_name]
    incr ::rewired
}

proc pin_place {pin} {
    if {[lindex $pin 0] eq "port"} {
        return ""
    }
    set inst [[ord::get_db_block] findInst $::layout_name([lindex $pin 1])]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        return ""
    }
    return [$inst getLocation]
}

# Layout nets by value, for the search for a partner. A value that is 1 or 0 in nearly every
# pattern is left out, since two different functions that rarely fire could share it.
proc popcount {value} {
    return [string length [string map {0 {}} [format %llb $value]]]
}

proc index_partners {} {
    global old_value old_cut partner pattern_bits
    array unset partner
    # Every cut point of the layout (register and macro outputs) is a candidate too, not only the
    # nets of the changed sinks' old cones: a changed function can read a register that its old
    # cone did not
    foreach net [array names old_cut] {
        net_value old $net
    }
    foreach net [array names old_value] {
        set value [signature $old_value($net)]
        set ones [popcount $value]
        if {$ones >= 16 && $ones <= $pattern_bits - 16} {
            lappend partner($value) $net
        }
    }
}

# Of the layout nets that are the new net's function, the one driven nearest to the pin
proc best_partner {new_net pin} {
    global partner modified old_driver layout_name
    set value [signature [net_value new $new_net]]
    if {![info exists partner($value)]} {
        return ""
    }
    set place [pin_place $pin]
    set best ""
    set best_distance ""
    foreach net $partner($value) {
        if {[info exists modified($net)] || [support old $net] ne [support new $new_net]} {
            continue
        }
        if {$place eq "" || ![info exists old_driver($net)]} {
            return $net
        }
        set driver [[ord::get_db_block] findInst $layout_name([lindex $old_driver($net) 0])]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc same_function {old_cell old_pin new_cell new_pin} {
    global cell_function cell_inputs
    return [expr {$old_pin eq $new_pin && $cell_inputs($old_cell) eq $cell_inputs($new_cell)
                  && $cell_function($old_cell.$old_pin) eq $cell_function($new_cell.$new_pin)}]
}

# Make a pin of the layout see the function of a net of the new netlist, in this order: the net
# it has is that function already; a layout net is; the gate that drives the pin has the new
# driver's function and no unchanged sink reads it, so it is kept and its inputs are fixed in
# turn; else the new driver is copied.
proc realize {pin new_net} {
    global realized modified protected partner_used old_value old_driver old_master new_driver new_master new_inputs
    if {[info exists realized($new_net)]} {
        connect_pin $pin $realized($new_net)
        return
    }
    set current [pin_net $pin]
    if {$current ne "" && ![info exists modified($current)] && [info exists old_value($current)]
        && [signature $old_value($current)] == [signature [net_value new $new_net]]} {
        return
    }
    set match [best_partner $new_net $pin]
    if {$match ne ""} {
        set partner_used($match) 1
        set realized($new_net) $match
        connect_pin $pin $match
        return
    }
    if {$current ne "" && ![info exists modified($current)] && ![info exists protected($current)]
        && ![info exists partner_used($current)]
        && [info exists old_driver($current)] && [info exists new_driver($new_net)]} {
        lassign $old_driver($current) old_inst old_pin
        lassign $new_driver($new_net) new_inst new_pin
        set old_cell $old_master($old_inst)
        set new_cell $new_master($new_inst)
        if {[buffer_output $old_cell] eq $old_pin} {
            set modified($current) 1
            realize [list inst $old_inst A] $new_net
            return
        }
        if {[model_cell $old_cell] eq "combinational" && [model_cell $new_cell] eq "combinational"
            && [same_function $old_cell $old_pin $new_cell $new_pin]} {
            set modified($current) 1
            set realized($new_net) $current
            dict for {input net} $new_inputs($new_inst) {
                realize [list inst $old_inst $input] $net
            }
            return
        }
    }
    connect_pin $pin [copy_gate $new_net]
}

# A copy of the new netlist's driver of a net, with its inputs realized; returns the layout net
proc copy_gate {new_net} {
    global realized new_driver new_master new_inputs copied new_cells layout_name
    if {[info exists realized($new_net)]} {
        return $realized($new_net)
    }
    if {![info exists new_driver($new_net)]} {
        error "eco: no layout net carries $new_net, which no gate of the new netlist drives"
    }
    lassign $new_driver($new_net) new_inst new_pin
    set cell $new_master($new_inst)
    if {[model_cell $cell] ne "combinational"} {
        error "eco: no layout net carries the output $new_pin of $new_inst ($cell)"
    }
    set block [ord::get_db_block]
    if {![info exists copied($new_inst)]} {
        set name [format "eco_%d" [incr ::eco_serial]]
        odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name
        set layout_name($name) $name
        set copied($new_inst) $name
        lappend new_cells $name
    }
    set name $copied($new_inst)
    set net_name [format "eco_net_%d" [incr ::eco_serial]]
    odb::dbNet_create $block $net_name
    [[$block findInst $name] findITerm $new_pin] connect [$block findNet $net_name]
    set realized($new_net) $net_name
    if {![info exists copied(inputs:$new_inst)]} {
        set copied(inputs:$new_inst) 1
        dict for {input net} $new_inputs($new_inst) {
            realize [list inst $name $input] $net
        }
    }
    return $net_name
}

# A gate whose output no longer reaches a load is cut from the logic: its output net goes and the
# cell stays where it is, since the specification freezes all other placement. The gates behind it
# keep their connections, so their nets need no new route.
proc cut_dead {net_name} {
    global dead_cells touched
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    if {$driver ne "" && [model_cell [[$driver getMaster] getName]] ne "combinational"} {
        return
    }
    unset -nocomplain touched($net_name)
    odb::dbNet_destroy $net
    if {$driver ne ""} {
        lappend dead_cells [$driver getName]
    }
}

proc sink_pin {sink} {
    if {[regexp {^reg:(.*)$} $sink -> name]} {
        return [list inst $name D]
    }
    if {[regexp {^gate:(.*)$} $sink -> name]} {
        return [list inst $name ENA]
    }
    if {[regexp {^macro:(.*)/([^/]*)$} $sink -> name pin]} {
        return [list inst $name $pin]
    }
    if {[regexp {^out:(.*)$} $sink -> name]} {
        return [list port $name]
    }
    error "eco: unknown sink $sink"
}

set unchanged {}
foreach sink [array names old_sink] {
    if {$sink ni $changed} {
        lappend unchanged $sink
    }
}
protect_cones $unchanged
index_partners
set eco_serial 0
set rewired 0
set new_cells {}
set dead_cells {}

# New registers: the scan twin of the new netlist's flop, its output on a net of its own. Its
# clock and scan connections follow once it is placed.
set new_registers {}
foreach sink $added_sinks {
    set name [string range $sink 4 end]
    set twin [scan_twin_name $new_master($name)]
    if {$twin eq ""} {
        error "eco: new register $name ($new_master($name)) has no scan twin"
    }
    set layout_name($name) [string map {\[ \\\[ \] \\\]} $name]
    set flop [odb::dbInst_create $block [$db findMaster $twin] $layout_name($name)]
    set net_name [format "eco_net_%d" [incr eco_serial]]
    odb::dbNet_create $block $net_name
    [$flop findITerm QN] connect [$block findNet $net_name]
    set realized([dict get $new_pins($name) QN]) $net_name
    lappend new_cells $layout_name($name)
    lappend new_registers $name
}

foreach sink [concat $changed $added_sinks] {
    realize [sink_pin $sink] $new_sink($sink)
}
foreach net [array names touched] {
    cut_dead $net
}
puts "eco: [llength $new_cells] cells added, [llength $dead_cells] dead gates cut, $rewired pins connected anew"

# The patched layout must now give every sink the new netlist's values. This is a check of the
# patch by simulation; the proof is the equivalence run that follows the stage.
proc verify_sinks {} {
    global old_value old_driver old_inputs old_outputs old_loads old_master old_cut old_cut_net old_sink old_clock
    global old_support new_sink
    foreach table {old_value old_driver old_inputs old_outputs old_loads old_master old_cut old_cut_net old_sink
                   old_clock old_support} {
        array unset $table
    }
    read_layout_netlist
    set wrong {}
    foreach sink [array names new_sink] {
        if {[string match "out:scan_out*" $sink]} {
            continue
        }
        if {[signature [net_value old $old_sink($sink)]] != [signature [net_value new $new_sink($sink)]]} {
            lappend wrong $sink
        }
    }
    return $wrong
}
set wrong [verify_sinks]
puts "eco: [llength $wrong] sinks differ from the new netlist after the patch"
if {[llength $wrong]} {
    error "eco: the patch gives other values at [lrange $wrong 0 9]"
}

# ---------------------------------------------------------------- placement

# A new cell starts at the mean place of the cells it connects to, then the detailed placer puts
# it in a free site with every other cell locked where it is
proc net_members {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    set places {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
            lappend places [$inst getLocation]
        }
    }
    return $places
}

proc seed_places {cells} {
    set block [ord::get_db_block]
    for {set pass 0} {$pass < 3} {incr pass} {
        foreach name $cells {
            set inst [$block findInst $name]
            set x 0
            set y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                foreach place [net_members [$net getName]] {
                    set x [expr {$x + [lindex $place 0]}]
                    set y [expr {$y + [lindex $place 1]}]
                    incr count
                }
            }
            if {$count} {
                $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
                $inst setPlacementStatus PLACED
            }
        }
    }
}

set new_insts {}
foreach name $new_cells {
    lappend new_insts [$block findInst $name]
}
seed_places $new_cells
foreach inst $new_insts {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        error "eco: [$inst getName] connects to no placed cell"
    }
}

set statuses [dict create]
foreach inst [$block getInsts] {
    if {$inst ni $new_insts} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement

# ---------------------------------------------------------------- new registers

# A new flop joins the nearest clock leaf of its own clock, and the scan chain just ahead of a flop
# on that leaf, so that the scan path between them sees no skew
foreach name $new_registers {
    set flop [$block findInst $layout_name($name)]
    lassign [$flop getLocation] x y
    set root [clock_root new $new_clock($name)]
    set best ""
    foreach register [array names old_clock] {
        if {[clock_root old $old_clock($register)] ne $root} {
            continue
        }
        set leaf $old_clock($register)
        set driver [$block findInst $layout_name([lindex $old_driver($leaf) 0])]
        lassign [$driver getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no clock leaf of $root for $name"
    }
    [$flop findITerm CLK] connect [$block findNet $best]
    set touched($best) 1

    set next ""
    foreach iterm [[$block findNet $best] getITerms] {
        set other [$iterm getInst]
        if {$other eq $flop || ![string match "SDFH*" [[$other getMaster] getName]]} {
            continue
        }
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$next eq "" || $distance < $next_distance} {
            set next $other
            set next_distance $distance
        }
    }
    if {$next eq ""} {
        error "eco: no scan flop on the clock leaf $best"
    }
    set scan_in [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $scan_in
    [$flop findITerm SE] connect [[$next findITerm SE] getNet]
    foreach net [list $scan_in [[$next findITerm SE] getNet]] {
        set touched([$net getName]) 1
    }
    puts "eco: new register $name on clock leaf $best, scan chain ahead of [$next getName]"
}

# ---------------------------------------------------------------- route

# Nets whose pins changed are routed anew: their old wires go, and the global router, which has
# followed the edits, then the detailed router take them
set rerouted 0
foreach name [array names touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file [flow_out reports/eco.congestion.rpt]

set drc [flow_out reports/eco.drc.rpt]
flow_detailed_route $drc $route_iterations $route_time_limit
set check [flow_out reports/eco.check.rpt]
file delete $check
flow_route_check $check

# Timing repair of the new cells alone, on extracted parasitics: every other cell is held in size
# and place. The repair moves nothing, removes no buffer and leaves the clock tree alone; hold and
# slew limits met in the base are not padded again, since that would add buffers all over the slice.
set rules [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]
set held [dict create]
foreach inst [$block getInsts] {
    if {$inst in $new_insts} {
        continue
    }
    dict set held [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
flow_repair_routed_setup_only $setup_margin $rules $route_time_limit
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $held $name]} {
        lassign [dict get $held $name] status touch
        $inst setPlacementStatus $status
        $inst setDoNotTouch $touch
    } elseif {$inst ni $new_insts} {
        # the repair's buffers take the ECO's prefix too
        set name [format "eco_%d" [incr eco_serial]]
        $inst rename $name
        lappend new_cells $name
        lappend new_insts $inst
    }
}

# Second round, only where the first leaves setup short of its margin: the cells of the paths that
# miss it, new and held alike, swapped in place to the SLVT cell of the same function and footprint.
# Nothing moves and no wire changes. Registers, macros, taps and the clock tree's cells stay as they
# are, since the frozen layout keeps the clock tree and its sinks. (repair_timing, held to the same
# moves, judged the gain not worth the leakage and made no change.)
proc swap_fixed {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
        return 1
    }
    # the tree's buffers and gates, by their names and by their nets
    if {[string match "clk*" [$inst getName]] || [string match "ICG*" [$master getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

flow_extract_parasitics $rules
set first_round_slack [worst_slack -max]
puts [format "eco: setup after the new cells' repair %.1f ps" $first_round_slack]
set swapped {}
set swap_rounds 0
while {[worst_slack -max] < $setup_margin && $swap_rounds < 10} {
    incr swap_rounds
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max $setup_margin] {
        foreach point [get_property $path_end points] {
            set cells [get_cells -quiet -of_objects [get_property $point pin]]
            if {[llength $cells] != 1} {
                continue
            }
            set inst [$block findInst [get_full_name $cells]]
            if {$inst eq "NULL" || [swap_fixed $inst] || $inst in $candidates} {
                continue
            }
            set master [$inst getMaster]
            if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> function vt]} {
                continue
            }
            set faster [$db findMaster "${function}_ASAP7_75t_SL"]
            if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} {
                continue
            }
            lappend candidates $inst
        }
    }
    if {[llength $candidates] == 0} {
        break
    }
    foreach inst $candidates {
        set master [$inst getMaster]
        regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> function vt
        $inst swapMaster [$db findMaster "${function}_ASAP7_75t_SL"]
        lappend swapped [$inst getName]
    }
    flow_extract_parasitics $rules
    puts [format "eco: threshold voltage round %d: %d cells to SLVT, setup %.1f ps, hold %.1f ps" \
        $swap_rounds [llength $candidates] [worst_slack -max] [worst_slack -min]]
}

file delete $check
flow_route_check $check
set violations [count_violations $check]
set faults [flow_wiring_faults]

# Fillers and supplies, as in the base's final stage
filler_placement $fill_cells
global_connect
check_placement
check_supplies

# ---------------------------------------------------------------- report

set moved 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_places $name]} {
        continue
    }
    incr kept
    if {[$inst getLocation] ne [dict get $base_places $name]} {
        incr moved
    }
}
set removed [expr {[dict size $base_places] - $kept}]

# Held cells whose master changed in either repair round
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_masters $name] && [[$inst getMaster] getName] ne [dict get $base_masters $name]} {
        lappend resized $name
    }
}

flow_extract_parasitics $rules
flow_report_timing 6_final
flow_report_clocks 6_final
flow_report_area 6_final

set report [open [flow_out reports/eco.rpt] w]
foreach line [list \
    "sinks changed [llength $changed]" \
    "registers added [llength $new_registers]" \
    "cells added [llength $new_cells]" \
    "cells removed $removed" \
    "dead gates cut and left in place [llength $dead_cells]" \
    "cells moved $moved" \
    "cells resized [llength $resized]" \
    "cells swapped to SLVT [llength $swapped]" \
    "pins connected anew $rewired" \
    "nets routed anew $rerouted" \
    "router violations $violations" \
    "wiring faults $faults"] {
    puts "eco: $line"
    puts $report $line
}
foreach corner [flow_corners] {
    set line [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    puts "eco: $line"
    puts $report $line
}
close $report

if {$violations || $faults} {
    write_db [flow_out 6_final.failed.odb]
    error "eco: the route ends with $violations violations and $faults wiring faults"
}
if {[llength $new_cells] > $eco_max_added || $moved > $eco_max_moved} {
    write_db [flow_out 6_final.failed.odb]
    error "eco: [llength $new_cells] cells added and $moved moved, over the limits of $eco_max_added and $eco_max_moved"
}
flow_save 6_final

# Netlist for the equivalence proof, without taps, fillers and the scan outputs, which the RTL ties
# low; the database is saved before they go
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] [flow_out 6_final.proof.v]
