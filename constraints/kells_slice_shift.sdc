# kells_slice, scan shift mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Clocks
# Shift runs both clocks at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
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
# Shift mode holds the scan enable high: every scan flop takes SI and every root clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Port environment
set core_inputs [get_ports {rst d_valid d_sof d_eof d_data[*] d_keep[*] d_meta[*] x_grant x_credit scan_in[0]}]
set core_outputs [get_ports {d_credit x_req x_release x_valid x_sof x_eof x_data[*] x_keep[*] x_port[*] scan_out[0]}]
set ring_inputs [get_ports {ring_rst ring_in[*] ring_in_frame scan_in[1]}]
set ring_outputs [get_ports {ring_out[*] ring_out_frame scan_out[1]}]
set_load 10 [all_outputs]
if {![info exists ::sdc_no_drivers] || !$::sdc_no_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Ports
# The tester's side of every port takes 4.5 ns of the 10 ns shift cycle, as the ring's ports do.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Station number
# slice_id is tied at the top and never changes, so it is taken as asynchronous with a plain wire bound.
set_max_delay -ignore_clock_latency -from [get_ports {slice_id[*]}] 1000
set_false_path -hold -from [get_ports {slice_id[*]}]

# Clock crossings
# The chains are stitched per clock, so shift moves no data between clk and ring_clk; functional
# crossings keep the same wire bound as in functional mode.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1000
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
