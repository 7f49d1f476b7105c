# Parasitics of a final layout as SPEF, the hand-off view for timing across the levels

source [file join [file dirname [info script]] lib common.tcl]

read_db [flow_out 6_final.odb]

# The same rules as the final stage's own timing; couplings are written as such
extract_parasitics -ext_model_file [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]

set spef [flow_env FLOW_SPEF]
file mkdir [file dirname $spef]
write_spef $spef
puts "flow: SPEF of [[ord::get_db_block] getName] in $spef, [llength [[ord::get_db_block] getNets]] nets"
