# kells_fra, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so the specification takes 10% on them.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Mode
# Functional mode holds the scan enable low: every flop captures D and the root clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set ingress_inputs [get_ports {ig*_tdata[*] ig*_tkeep[*] ig*_tlast ig*_tvalid}]
set ingress_outputs [get_ports {ig*_tready}]
set egress_inputs [get_ports {eg*_tready}]
set egress_outputs [get_ports {eg*_tdata[*] eg*_tkeep[*] eg*_tlast eg*_tvalid}]
set ring_inputs [get_ports {ring_in[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out[*] ring_out_frame}]
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_ring_inputs [get_ports {scan_in[8]}]
set scan_ring_outputs [get_ports {scan_out[8]}]
set_load 10 [all_outputs]
set_load 4 $ingress_outputs
if {![info exists ::sdc_no_drivers] || !$::sdc_no_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Ingress
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 400 $ingress_outputs
set_output_delay {*}$outside -min 0 $ingress_outputs

# Egress
set_input_delay {*}$outside -max 500 $egress_inputs
set_input_delay {*}$outside -min 0 $egress_inputs
set_output_delay {*}$outside -max 500 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# Scan ports in functional mode
# The tester drives and reads the chains in shift mode only, so here the outside takes 100 ps and
# the route to the chain's end in a far slice gets the rest of the cycle.
set_input_delay {*}$outside -max 100 $scan_core_inputs
set_input_delay {*}$outside -min 0 $scan_core_inputs
set_output_delay {*}$outside -max 100 $scan_core_outputs
set_output_delay {*}$outside -min 0 $scan_core_outputs

# Ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4500 [concat $ring_inputs $scan_ring_inputs]
set_input_delay {*}$ring_outside -min 0 [concat $ring_inputs $scan_ring_inputs]
set_output_delay {*}$ring_outside -max 4500 [concat $ring_outputs $scan_ring_outputs]
set_output_delay {*}$ring_outside -min 0 [concat $ring_outputs $scan_ring_outputs]

# Reset
# rst_n is asynchronous at the pin and synchronised into each domain, so only its wire is bounded.
# The zero input delay gives the synchronisers' first stages a clock to be timed by; the bound
# replaces the cycle.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1000
set_false_path -hold -from [get_ports rst_n]

# Clock crossings
# clk and ring_clk are asynchronous and every transfer goes through a synchroniser or a held word
# behind one, so only the wire between the domains is bounded.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1000
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
