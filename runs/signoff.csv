name,figure,value
kells_slice,bench_last_fragment_latency_cycles,10
kells_slice,bench_slice_beats_per_cycle,1
kells_slice,bench_slice_swapped_beats_per_cycle,1
kells_slice,cell_area_um2,9228.53
kells_slice,core_area_um2,34104.6
kells_slice,die_area_um2,34104.6
kells_slice,excepted_endpoints,316
kells_slice,exceptions,14
kells_slice,hold_slack_ns,0.008471
kells_slice,max_delays_ns,1
kells_slice,period_ns,1
kells_slice,power_mw,43.802
kells_slice,setup_slack_ns,0.089638
kells_slice,synth_cells,50566
kells_slice,timed_endpoints,52706
kells_slice,wire_length_um,406472
