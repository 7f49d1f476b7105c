# Synthesis of one level with gatesyn
# gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR [BLOCK_LIB ...]
# The libraries come from SYNTH_LIBS (standard cells first, since the first sets the units) and
# SYNTH_MACRO_LIBS; BLOCK_LIB names a hardened block's Liberty, whose module stays a black box.

lassign $argv top file_list sdc out
set block_libs [lrange $argv 4 end]
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
foreach lib $block_libs {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
set files {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend files $line
}
close $handle
set boxes {}
foreach block $::env(SYNTH_BLOCKS) {
    lappend boxes -blackbox $block
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}$files

# Registers stay one to one with the RTL, so that the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers

# Constraints
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages -removed $out/removed.txt
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
