# KELLS-FRA slice: the specification's limits for the hardened slice, kells_slice.
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the slice's estimate of 26,000 cells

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

[routing]
top_layer = "M6"               # the slice routes M1 to M6
top_supply_layer = "M6"        # M7 and above belong to the top

[power.macro_mw]
fakeram_256x128 = 1.5
fakeram_256x64 = 0.8

[[goal]]
figure = "bench_slice_beats_per_cycle"   # from the slice bench's 'FIGURE slice_beats_per_cycle'
min = 1.0

[[goal]]
figure = "die_area_um2"                  # outline at RTL freeze: the 3:2 rectangle at 52% utilization, 226.368 x 150.66 um
max = 34110
