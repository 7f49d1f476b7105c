# kells_slice, eco revision: the base slice's routed database with the ECO of the overlap rule.
# It takes the same locked limits as the base revision; the implementation's part below repeats
# the base configuration's, with the eco revision's design, files and frozen layout.
include = "signoff/kells_slice.limits.toml"
design = "designs/kells_slice_eco.json"

# The locked limits set ir_drop_pct to the specification's 3% per rail, and an included value can't
# be set again, so the level's share is held as a goal on the same figure.
[[goal]]
figure = "ir_drop_pct"
max = 0.6                      # this level's share of 3%; the top keeps 2.4 (plan, "Static IR drop")

[[mode]]
name = "func"
sdc = ["constraints/kells_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kells_slice_shift.sdc"]

# Port budgets of the slice, which are the project's: every input is registered at its pin and
# every output driven from a flop, and the slice keeps 300 ps of each clk cycle and 3 ns of each
# ring_clk cycle. The port environment is the top's.
[[timing.port]]
name = "ring*"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*[1]"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The power workload is the throughput run up to the end of its traffic ('FIGURE load_end_ns'),
# without the idle window of the root clock gate checks that closes the run.
[power]
to_ns = "load_end_ns"

# The root clock gate checks (KELLS-FRA microarchitecture, section "Root clock gates"): the design's bench with a
# spy on the kit's clock-gate cell, which reaches inside the design, so it stands here as an extra
# bench on the RTL and not in the design's own bench, whose gate-level runs stay at the pins. Its
# catches count for the mutants check but not at a release.
[[extra_bench]]
top = "kells_slice_tb"
files = ["build/eco/src/tb/kells_gate_check.sv", "build/eco/src/tb/kells_slice_tb.sv"]
inc = ["build/eco/src"]
defines = ["KELLS_GATE_CHECKS"]
plusargs = ["+test=throughput", "+test=hazards", "+test=eco_overlap"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "station number, tied at the top and never changed"

# Register access of the ring station (kells_ring): a request toggle on ring_clk and an acknowledge
# toggle on clk, each through a two-stage synchroniser, with the words held on their own side
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_toggle", "u_ring.acknowledge_toggle"]
reason = "request and acknowledge toggles of the ring station's register access, each into a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_ring.ring_reset_seen"]
reason = "ring reset as registered on ring_clk, told to the clk side through a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_ring.core_reset_seen"]
reason = "core reset as registered on clk, told to the ring side through a two-stage synchroniser, so that the station passes frames unserved in its clk domain's reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_addr", "u_ring.hold_wdata", "u_ring.hold_write"]
to = ["u_ring.reg_addr", "u_ring.reg_wdata", "u_ring.reg_rd", "u_ring.reg_wr"]
reason = "address, write data and direction held on ring_clk from the request toggle to the acknowledge, taken on clk after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_rdata"]
to = ["u_ring.read_word"]
reason = "read word held on clk from the acknowledge toggle to the next request, in either domain's reset too, taken on ring_clk after the synchronised acknowledge; asserted by the ring check runs (make ring-check)"

# Where the base revision's routed slice and the ECO's outputs lie
[vars]
base = "build/flow/kells_slice"
eco = "build/flow/eco/kells_slice"

[files]
synth = "$eco/synth/synth.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# The specification's frozen layout: macros, the clock tree and all other placement stay as the base
# revision has them, with ports, pins and outline
[frozen]
start = "$base/6_final.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# The specification's bounds on the physical ECO, against the figures of the frozen check
[[goal]]
figure = "cells_added"
max = 150
[[goal]]
figure = "cells_moved"
max = 300
