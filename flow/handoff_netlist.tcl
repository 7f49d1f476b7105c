# The final netlist with its supply connections, for a check of the GDS against the netlist (LVS):
# every cell's and block's VDD and VSS pins on the VDD and VSS nets, which the plain netlist leaves out

source [file join [file dirname [info script]] lib common.tcl]

read_lef [flow_env FLOW_TECH_LEF]
foreach lef [concat [flow_env FLOW_CELL_LEFS] [flow_env FLOW_MACRO_LEFS]] {
    read_lef $lef
}
if {[info exists ::env(FLOW_BLOCK_LEFS)]} {
    foreach lef $::env(FLOW_BLOCK_LEFS) {
        read_lef $lef
    }
}
read_db [flow_out 6_final.odb]

set out [flow_env FLOW_NETLIST_OUT]
file mkdir [file dirname $out]
write_verilog -include_pwr_gnd $out
puts "flow: power-connected netlist of [[ord::get_db_block] getName] in $out"
