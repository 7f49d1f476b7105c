# KELLS-FRA: the specification's limits for the dispatch top, kells_fra, with its eight hardened slices.
kind = "block"
kit = "asap7"
cells = 34000                  # ceiling: twice the top's own estimate of 17,000 cells

[limits]
ir_drop_pct = 3.0              # static drop per rail

[timing]
max_delay_ns = 1.0             # longest bound on a ring_clk/clk crossing or an asynchronous input

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "ig*"                   # ingress: the classifier is adjacent
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "eg*"                   # egress: the replication engine is across the die
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_in*"              # register ring, on ring_clk
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 10

[[timing.port]]
name = "*"                     # scan shift at 100 MHz: tester-side I/O as the ring's
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"               # the top routes signals to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

[[goal]]
figure = "bench_ingress_beats_per_cycle"            # from the workload run's 'FIGURE ingress_beats_per_cycle'
min = 4.0
[[goal]]
figure = "bench_max_last_fragment_latency_cycles"   # from 'FIGURE last_fragment_latency_cycles', worst over the runs
max = 18
