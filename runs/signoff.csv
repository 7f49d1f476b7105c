name,figure,value
kells_fra,bench_bypass_beats_per_cycle,4
kells_fra,bench_idle_end_ns,6173.5
kells_fra,bench_idle_start_ns,4173.5
kells_fra,bench_ingress_beats_per_cycle,4
kells_fra,bench_last_fragment_latency_cycles,282
kells_fra,bench_load_end_ns,3370.5
kells_fra,bench_load_start_ns,970.5
kells_fra,bench_other_port_beats_per_cycle,3
kells_fra,bench_port_bypass_beats_per_cycle,1
kells_fra,bench_random_key_beats_per_cycle,2.735
kells_fra,bench_runt_gre_beats_per_cycle,0.75
kells_fra,bench_runt_vxlan_beats_per_cycle,1
kells_fra,bench_two_beat_bypass_beats_per_cycle,1
kells_fra,bench_two_beat_gre_beats_per_cycle,1
kells_fra,cell_area_um2,9169.74
kells_fra,core_area_um2,256225
kells_fra,die_area_um2,256225
kells_fra,excepted_endpoints,256
kells_fra,exceptions,14
kells_fra,hold_slack_ns,0.01393
kells_fra,max_delays_ns,1
kells_fra,period_ns,1
kells_fra,power_mw,207.545
kells_fra,setup_slack_ns,0.044767
kells_fra,synth_cells,38497
kells_fra,timed_endpoints,46608
kells_fra,wire_length_um,1.59638e+06
kells_fra_eco,bench_bypass_beats_per_cycle,4
kells_fra_eco,bench_idle_end_ns,6173.5
kells_fra_eco,bench_idle_start_ns,4173.5
kells_fra_eco,bench_ingress_beats_per_cycle,4
kells_fra_eco,bench_last_fragment_latency_cycles,282
kells_fra_eco,bench_load_end_ns,3370.5
kells_fra_eco,bench_load_start_ns,970.5
kells_fra_eco,bench_other_port_beats_per_cycle,3
kells_fra_eco,bench_port_bypass_beats_per_cycle,1
kells_fra_eco,bench_random_key_beats_per_cycle,2.735
kells_fra_eco,bench_runt_gre_beats_per_cycle,0.75
kells_fra_eco,bench_runt_vxlan_beats_per_cycle,1
kells_fra_eco,bench_two_beat_bypass_beats_per_cycle,1
kells_fra_eco,bench_two_beat_gre_beats_per_cycle,1
kells_fra_eco,cell_area_um2,9169.74
kells_fra_eco,core_area_um2,256225
kells_fra_eco,die_area_um2,256225
kells_fra_eco,excepted_endpoints,256
kells_fra_eco,exceptions,14
kells_fra_eco,hold_slack_ns,0.01393
kells_fra_eco,max_delays_ns,1
kells_fra_eco,period_ns,1
kells_fra_eco,power_mw,207.669
kells_fra_eco,setup_slack_ns,0.044767
kells_fra_eco,synth_cells,38497
kells_fra_eco,timed_endpoints,46608
kells_fra_eco,wire_length_um,1.59638e+06
kells_slice,bench_last_fragment_latency_cycles,12
kells_slice,bench_load_end_ns,10577.5
kells_slice,bench_slice_beats_per_cycle,1
kells_slice,bench_slice_bypass_beats_per_cycle,1
kells_slice,bench_slice_swapped_beats_per_cycle,1
kells_slice,cell_area_um2,9510.67
kells_slice,core_area_um2,34104.6
kells_slice,die_area_um2,34104.6
kells_slice,excepted_endpoints,320
kells_slice,exceptions,14
kells_slice,hold_slack_ns,0.007321
kells_slice,max_delays_ns,1
kells_slice,period_ns,1
kells_slice,power_mw,26.9959
kells_slice,setup_slack_ns,0.054192
kells_slice,synth_cells,44705
kells_slice,timed_endpoints,61470
kells_slice,wire_length_um,479910
kells_slice_eco,bench_last_fragment_latency_cycles,12
kells_slice_eco,bench_load_end_ns,10577.5
kells_slice_eco,bench_slice_beats_per_cycle,1
kells_slice_eco,bench_slice_bypass_beats_per_cycle,1
kells_slice_eco,bench_slice_swapped_beats_per_cycle,1
kells_slice_eco,cell_area_um2,9519.59
kells_slice_eco,core_area_um2,34104.6
kells_slice_eco,die_area_um2,34104.6
kells_slice_eco,excepted_endpoints,320
kells_slice_eco,exceptions,14
kells_slice_eco,hold_slack_ns,0.007321
kells_slice_eco,max_delays_ns,1
kells_slice_eco,period_ns,1
kells_slice_eco,power_mw,27.0164
kells_slice_eco,setup_slack_ns,0.054185
kells_slice_eco,synth_cells,45102
kells_slice_eco,timed_endpoints,61470
kells_slice_eco,wire_length_um,481521
