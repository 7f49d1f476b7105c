# Global route of a placed stage, for its congestion figures only; the database is not saved

source [file join $::env(FLOW_BLOCK_DIR) setup.tcl]
source [file join [file dirname [info script]] lib common.tcl]

set stage [flow_env FLOW_STAGE]
flow_load $stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment * 0.25
file mkdir [flow_out reports]
global_route -allow_congestion -congestion_report_file [flow_out reports/$stage.congestion.rpt]
estimate_parasitics -global_routing
flow_report_timing $stage.global_route
