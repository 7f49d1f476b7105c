# One mode's constraints as a standalone SDC, written from a level's final database: the mode's SDC
# read as the final stage reads it (both corners, the built tree, propagated clocks), then written
# by write_sdc. The port budgets' clock references (at_mean_arrival) come out as the register pins
# that they chose on this layout, so the file needs no helper. Its first line (FLOW_SDC_HEADER) names
# the built commit, the constraint file and the commit in which that file last changed; comment
# lines below it give the reference pins' arrivals.

source [file join $::env(FLOW_BLOCK_DIR) setup.tcl]
source [file join [file dirname [info script]] lib common.tcl]

set source_sdc [flow_env FLOW_MODE_SDC]
set out [flow_env FLOW_SDC_OUT]
set header [flow_env FLOW_SDC_HEADER]

flow_read_views
read_db [flow_out 6_final.odb]
set ::clock_tree_built 1
read_sdc $source_sdc
flow_parasitics_setup
set_propagated_clock [all_clocks]
flow_extract_parasitics [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]

file mkdir [file dirname $out]
write_sdc -digits 4 $out.body

# The port budgets' references: each clock's reference pin that the file names, with its clock
# arrival at each corner (midway between early and late) and the mean register arrival that the
# helper measures, both on the extracted layout
set handle [open $out.body]
set body [read $handle]
close $handle
set notes {}
foreach {all clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\S+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $body] {
    if {[dict exists $notes $clock,$pin]} {
        continue
    }
    set figures {}
    foreach corner [flow_corners] {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            error "handoff: no rising arrival of $clock at $pin at $corner"
        }
        lappend figures [format "%.1f ps at %s (mean register arrival %.1f ps)" [expr {($early + $late) / 2}] $corner \
            [mean_clock_arrival $clock $corner]]
    }
    dict set notes $clock,$pin "# $clock budgets count from $pin: [join $figures {, }]"
}
if {![dict size $notes]} {
    error "handoff: the written SDC names no reference pin"
}

set handle [open $out w]
puts $handle "# $header"
puts $handle "# Written by write_sdc from [flow_out 6_final.odb] with the SDC read as the final stage reads it."
dict for {key line} $notes {
    puts $handle $line
}
puts -nonewline $handle $body
close $handle
file delete $out.body
puts "flow: SDC $out from $source_sdc, [dict size $notes] reference pins"
