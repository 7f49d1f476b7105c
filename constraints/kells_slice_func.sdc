# kells_slice, functional mode (times in ps, loads in fF)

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
set core_inputs [get_ports {rst d_valid d_sof d_eof d_data[*] d_keep[*] d_meta[*] x_grant x_credit scan_in[0]}]
set core_outputs [get_ports {d_credit x_req x_release x_valid x_sof x_eof x_data[*] x_keep[*] x_port[*] scan_out[0]}]
set ring_inputs [get_ports {ring_rst ring_in[*] ring_in_frame scan_in[1]}]
set ring_outputs [get_ports {ring_out[*] ring_out_frame scan_out[1]}]
set_load 10 [all_outputs]
# The abstract's timing views are written without drivers, which would be counted into every arc.
if {![info exists ::sdc_no_drivers] || !$::sdc_no_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Dispatch, egress and core scan ports
# The slice registers every input at its pin and drives every output from a flop, and keeps
# 300 ps of each top-to-slice cycle; the top gets the other 700 ps.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 700 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 700 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Ring and ring scan ports
# The same split on ring_clk: 3 ns inside the slice, 7 ns for the wire to the next station.
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 7000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 7000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Station number
# slice_id is tied at the top and never changes, so it is taken as asynchronous with a plain wire bound.
set_max_delay -ignore_clock_latency -from [get_ports {slice_id[*]}] 1000
set_false_path -hold -from [get_ports {slice_id[*]}]

# Clock crossings
# clk and ring_clk are asynchronous and every transfer goes through a synchroniser or a held word
# behind one, so only the wire between the domains is bounded.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1000
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
