# Power census of one level at TT: every cell's power in the power workload, with the internal
# power of register and macro clock pins apart, and the cells' connections for the summary

source [file join [file dirname [info script]] .. flow lib common.tcl]

set level [flow_env CENSUS_LEVEL]
set out_dir [flow_env CENSUS_OUT]
set db_file [flow_env CENSUS_DB]
set spef_file [flow_env CENSUS_SPEF]
set activity_file [flow_env CENSUS_ACTIVITY]
set lib_files [concat [flow_env CENSUS_LIBS] [flow_env CENSUS_MACRO_LIBS]]
if {[info exists ::env(CENSUS_BLOCK_LIBS)]} {
    set lib_files [concat $lib_files $::env(CENSUS_BLOCK_LIBS)]
}

# A missing or empty input ends the run before anything is read
foreach file [concat [list $db_file $spef_file $activity_file] $lib_files] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "power_census: missing or empty input $file"
    }
}
file mkdir $out_dir

# Views, database and parasitics
foreach lib $lib_files {
    read_liberty $lib
}
read_db $db_file
read_spef $spef_file
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Port environment of the sign-off configuration: BUFx4 drivers at every input, 10 fF at every
# output
set signal_inputs {}
foreach port [all_inputs] {
    if {[sta::port_direction $port] eq "input"} {
        lappend signal_inputs $port
    }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y -input_transition_rise 0 -input_transition_fall 0 $signal_inputs
set_load -pin_load 0.010 [all_outputs]

# Workload activity. The activity file gives transitions per second and the share of time high
# for every pin and input port, and hands them to two setters of the timer's own API; they are
# defined here on set_power_activity, whose density is per ns.
# The file keeps its table in a namespace of its own.
namespace eval ::so {}
set annotated_pins 0
proc sta::set_power_pin_activity {pin density duty} {
    incr ::annotated_pins
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
source $activity_file
puts "power_census: $level, $annotated_pins pins annotated"
if {$annotated_pins == 0} {
    error "power_census: the activity file annotated no pin"
}

# Groups as the timer reports them
set scene [sta::cmd_scene]
set summary [open [file join $out_dir $level.summary.tsv] w]
puts $summary [join {group internal_w switching_w leakage_w total_w} \t]
sta::redirect_string_begin
report_power -digits 9
set report [sta::redirect_string_end]
puts $report
set groups 0
foreach line [split $report \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        puts $summary [join [list $group $internal $switching $leakage $total] \t]
        incr groups
    }
}
close $summary
if {$groups != 6} {
    error "power_census: read $groups of 6 power groups"
}

# Cells with signal pins; fillers, taps and edge cells have none and draw nothing
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
    set signals 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals > 0} {
        lappend cells $inst
    }
}

# The timer's cells by plain name. Names hold brackets, which a get_cells pattern would read as
# character classes, so every cell is looked up here.
proc plain {name} {
    return [string map {\\ {}} $name]
}
set sta_cells [dict create]
foreach cell [get_cells *] {
    dict set sta_cells [plain [get_full_name $cell]] $cell
}
proc sta_cell {inst} {
    set name [plain [$inst getName]]
    if {![dict exists $::sta_cells $name]} {
        error "power_census: [$inst getName] is not in the timer's netlist"
    }
    return [dict get $::sta_cells $name]
}

# Register clock pins and macro clock pins
set registers [dict create]
foreach cell [all_registers -cells -edge_triggered] {
    dict set registers [plain [get_full_name $cell]] 1
}
proc clock_pin_names {inst} {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        return [list clk]
    }
    set names {}
    foreach pin [get_pins -of_objects [sta_cell $inst]] {
        if {[get_property $pin is_register_clock]} {
            lappend names [get_property $pin lib_pin_name]
        }
    }
    return $names
}

# Pass 1: every cell's power in the workload
set table [open [file join $out_dir $level.cells.tsv] w]
puts $table [join {instance master kind internal_w switching_w leakage_w clock_internal_w data_internal_w} \t]
set powers [dict create]
set clocked {}
foreach inst $cells {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    set sta_cell [sta_cell $inst]
    if {[get_property $sta_cell liberty_cell] eq ""} {
        error "power_census: $name ($master) has no Liberty view"
    }
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set kind macro
    } elseif {[dict exists $registers $name]} {
        set kind register
    } elseif {[string match ICG* $master]} {
        set kind gate
    } else {
        set kind cell
    }
    dict set powers $name [list $master $kind {*}[lrange [sta::instance_power $sta_cell $scene] 0 2]]
    if {$kind in {register macro}} {
        lappend clocked $inst
    }
}

# Every pin's transitions per second in the workload, for the connections table
set pin_density [dict create]
foreach inst $cells {
    set name [plain [$inst getName]]
    foreach pin [get_pins -of_objects [sta_cell $inst]] {
        dict set pin_density $name/[get_property $pin lib_pin_name] [lindex [get_property $pin activity] 0]
    }
}

# Activity at the macros' clock, select and write pins, for the summary's check against the
# workload run's own counts
set macro_table [open [file join $out_dir $level.macro_pins.tsv] w]
puts $macro_table [join {instance pin density_per_s duty} \t]
foreach inst $clocked {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach pin [get_pins -of_objects [sta_cell $inst]] {
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name in {clk ce_in we_in}} {
            lassign [get_property $pin activity] density duty
            puts $macro_table [join [list [plain [$inst getName]] $pin_name $density $duty] \t]
        }
    }
}
close $macro_table

# Pass 2: registers and macros with only their clock pins toggling. Each other pin keeps its
# share of time high, so that conditional power tables still weigh the same states.
# Every duty is read before the first change, since each change makes the timer propagate the
# activity again at the next read.
set quiet_pins {}
foreach inst $clocked {
    set clock_pins [clock_pin_names $inst]
    if {[llength $clock_pins] == 0} {
        error "power_census: [$inst getName] has no clock pin"
    }
    foreach pin [get_pins -of_objects [sta_cell $inst]] {
        if {[get_property $pin lib_pin_name] in $clock_pins} {
            continue
        }
        lappend quiet_pins [list $pin [lindex [get_property $pin activity] 1]]
    }
}
foreach entry $quiet_pins {
    lassign $entry pin duty
    set_power_activity -pins $pin -density 0 -duty $duty
}
set clock_power [dict create]
foreach inst $clocked {
    dict set clock_power [plain [$inst getName]] [lindex [sta::instance_power [sta_cell $inst] $scene] 0]
}

# Pass 3: registers with only D toggling, at one transition per ns. A register whose hold
# multiplexer gives way to a clock gate sees its data at D, and this prices each transition there.
set data_power [dict create]
foreach inst $clocked {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    foreach pin [get_pins -of_objects [sta_cell $inst]] {
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name in [clock_pin_names $inst]} {
            set_power_activity -pins $pin -density 0 -duty 0.5
        } elseif {$pin_name eq "D"} {
            set_power_activity -pins $pin -density 1.0 -duty 0.5
        }
    }
}
foreach inst $clocked {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    dict set data_power [plain [$inst getName]] [lindex [sta::instance_power [sta_cell $inst] $scene] 0]
}

foreach inst $cells {
    set name [plain [$inst getName]]
    set clock_internal 0
    if {[dict exists $clock_power $name]} {
        set clock_internal [dict get $clock_power $name]
    }
    set data_internal 0
    if {[dict exists $data_power $name]} {
        set data_internal [dict get $data_power $name]
    }
    puts $table [join [concat [list $name] [dict get $powers $name] [list $clock_internal $data_internal]] \t]
}
close $table

# Connections and Liberty pin capacitance (pF) of every signal pin
set pin_table [open [file join $out_dir $level.pins.tsv] w]
puts $pin_table [join {instance pin direction net capacitance_pf density_per_s} \t]
set capacitance [dict create]
foreach inst $cells {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [$mterm getName]
        if {![dict exists $capacitance $master/$pin]} {
            set lib_pin [get_lib_pins -quiet */$master/$pin]
            set value 0
            if {[llength $lib_pin] == 1 && [get_property $lib_pin direction] eq "input"} {
                set value [get_property $lib_pin capacitance]
            }
            dict set capacitance $master/$pin $value
        }
        set name [plain [$inst getName]]
        set density 0
        if {[dict exists $pin_density $name/$pin]} {
            set density [dict get $pin_density $name/$pin]
        }
        puts $pin_table [join [list $name $pin [string tolower [$mterm getIoType]] \
            [plain [$net getName]] [dict get $capacitance $master/$pin] $density] \t]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    puts $pin_table [join [list "(port)" [$bterm getName] [string tolower [$bterm getIoType]] [plain [$net getName]] 0 0] \t]
}
close $pin_table

# A clock gate of the kit, closed and open with its clock at 1 GHz, for the estimates. Its
# output load is the design's own gate's, so the open figure is high for a gate of a few flops.
set gate_table [open [file join $out_dir $level.gate.tsv] w]
puts $gate_table [join {instance master enable internal_w} \t]
set gates [get_cells -quiet -filter "ref_name =~ ICGx2*" *]
if {[llength $gates] > 0} {
    set gate [lindex $gates 0]
    foreach pin [get_pins -of_objects $gate] {
        set gate_pin([get_property $pin lib_pin_name]) $pin
    }
    set clock_pin $gate_pin(CLK)
    set enable_pin $gate_pin(ENA)
    set test_pin $gate_pin(SE)
    set output_pin $gate_pin(GCLK)
    set_power_activity -pins $clock_pin -density 2.0 -duty 0.5
    set_power_activity -pins $test_pin -density 0 -duty 0
    foreach enable {0 1} {
        set_power_activity -pins $enable_pin -density 0 -duty $enable
        set_power_activity -pins $output_pin -density [expr {2.0 * $enable}] -duty [expr {0.5 * $enable}]
        set internal [lindex [sta::instance_power $gate $scene] 0]
        puts $gate_table [join [list [get_full_name $gate] [get_property $gate ref_name] $enable $internal] \t]
    }
}
close $gate_table

puts "power_census: $level, [llength $cells] cells written to $out_dir"
