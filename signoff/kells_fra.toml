# kells_fra: the implementation's part of the sign-off configuration
include = "signoff/kells_fra.limits.toml"
design = "designs/kells_fra.json"

# The locked limits set ir_drop_pct to the specification's 3% per rail, and an included value can't
# be set again, so the level's share is held as a goal on the same figure.
[[goal]]
figure = "ir_drop_pct"
max = 2.4                      # this level's share of 3%; the slice keeps 0.6 (plan, "Static IR drop")

[[mode]]
name = "func"
sdc = ["constraints/kells_fra_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kells_fra_shift.sdc"]

# Port budgets in functional mode that the specification leaves to the project. The ring_clk
# chain's ports take the ring's budget; the clk chains' ports are read by the tester in shift mode
# only, so in functional mode the outside takes 100 ps. Clocks, reset and scan enable get the same
# driver as every other input.
[[timing.port]]
name = "scan_*[8]"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Power feed: the bump sites of the specification's power plan ("Static IR drop"), each centred on
# an M9 strap of its own net. Its 16 um pad feeds the three straps of its net under it, at nine
# points (the site's strap and the straps 6 um east and west, each at the site's row and 6 um north
# and south). The floorplan checks that every point lies on a strap of its net (the same list
# stands in the top's flow settings).
# The power workload is the workload run up to the end of its load window ('FIGURE load_end_ns'),
# without the idle window that follows it.
[power]
to_ns = "load_end_ns"
sources.VDD = [
    ["M9", 47.0, 29.0], ["M9", 47.0, 35.0], ["M9", 47.0, 41.0], ["M9", 53.0, 29.0], ["M9", 53.0, 35.0], ["M9", 53.0, 41.0], ["M9", 59.0, 29.0], ["M9", 59.0, 35.0], ["M9", 59.0, 41.0],   # VDD_A1
    ["M9", 251.0, 29.0], ["M9", 251.0, 35.0], ["M9", 251.0, 41.0], ["M9", 257.0, 29.0], ["M9", 257.0, 35.0], ["M9", 257.0, 41.0], ["M9", 263.0, 29.0], ["M9", 263.0, 35.0], ["M9", 263.0, 41.0],   # VDD_A3
    ["M9", 449.0, 29.0], ["M9", 449.0, 35.0], ["M9", 449.0, 41.0], ["M9", 455.0, 29.0], ["M9", 455.0, 35.0], ["M9", 455.0, 41.0], ["M9", 461.0, 29.0], ["M9", 461.0, 35.0], ["M9", 461.0, 41.0],   # VDD_A5
    ["M9", 647.0, 29.0], ["M9", 647.0, 35.0], ["M9", 647.0, 41.0], ["M9", 653.0, 29.0], ["M9", 653.0, 35.0], ["M9", 653.0, 41.0], ["M9", 659.0, 29.0], ["M9", 659.0, 35.0], ["M9", 659.0, 41.0],   # VDD_A7
    ["M9", 149.0, 129.0], ["M9", 149.0, 135.0], ["M9", 149.0, 141.0], ["M9", 155.0, 129.0], ["M9", 155.0, 135.0], ["M9", 155.0, 141.0], ["M9", 161.0, 129.0], ["M9", 161.0, 135.0], ["M9", 161.0, 141.0],   # VDD_B2
    ["M9", 347.0, 129.0], ["M9", 347.0, 135.0], ["M9", 347.0, 141.0], ["M9", 353.0, 129.0], ["M9", 353.0, 135.0], ["M9", 353.0, 141.0], ["M9", 359.0, 129.0], ["M9", 359.0, 135.0], ["M9", 359.0, 141.0],   # VDD_B4
    ["M9", 551.0, 129.0], ["M9", 551.0, 135.0], ["M9", 551.0, 141.0], ["M9", 557.0, 129.0], ["M9", 557.0, 135.0], ["M9", 557.0, 141.0], ["M9", 563.0, 129.0], ["M9", 563.0, 135.0], ["M9", 563.0, 141.0],   # VDD_B6
    ["M9", 47.0, 229.0], ["M9", 47.0, 235.0], ["M9", 47.0, 241.0], ["M9", 53.0, 229.0], ["M9", 53.0, 235.0], ["M9", 53.0, 241.0], ["M9", 59.0, 229.0], ["M9", 59.0, 235.0], ["M9", 59.0, 241.0],   # VDD_C1
    ["M9", 251.0, 229.0], ["M9", 251.0, 235.0], ["M9", 251.0, 241.0], ["M9", 257.0, 229.0], ["M9", 257.0, 235.0], ["M9", 257.0, 241.0], ["M9", 263.0, 229.0], ["M9", 263.0, 235.0], ["M9", 263.0, 241.0],   # VDD_C3
    ["M9", 449.0, 229.0], ["M9", 449.0, 235.0], ["M9", 449.0, 241.0], ["M9", 455.0, 229.0], ["M9", 455.0, 235.0], ["M9", 455.0, 241.0], ["M9", 461.0, 229.0], ["M9", 461.0, 235.0], ["M9", 461.0, 241.0],   # VDD_C5
    ["M9", 647.0, 229.0], ["M9", 647.0, 235.0], ["M9", 647.0, 241.0], ["M9", 653.0, 229.0], ["M9", 653.0, 235.0], ["M9", 653.0, 241.0], ["M9", 659.0, 229.0], ["M9", 659.0, 235.0], ["M9", 659.0, 241.0],   # VDD_C7
    ["M9", 149.0, 329.0], ["M9", 149.0, 335.0], ["M9", 149.0, 341.0], ["M9", 155.0, 329.0], ["M9", 155.0, 335.0], ["M9", 155.0, 341.0], ["M9", 161.0, 329.0], ["M9", 161.0, 335.0], ["M9", 161.0, 341.0],   # VDD_D2
    ["M9", 347.0, 329.0], ["M9", 347.0, 335.0], ["M9", 347.0, 341.0], ["M9", 353.0, 329.0], ["M9", 353.0, 335.0], ["M9", 353.0, 341.0], ["M9", 359.0, 329.0], ["M9", 359.0, 335.0], ["M9", 359.0, 341.0],   # VDD_D4
    ["M9", 551.0, 329.0], ["M9", 551.0, 335.0], ["M9", 551.0, 341.0], ["M9", 557.0, 329.0], ["M9", 557.0, 335.0], ["M9", 557.0, 341.0], ["M9", 563.0, 329.0], ["M9", 563.0, 335.0], ["M9", 563.0, 341.0],   # VDD_D6
]
sources.VSS = [
    ["M9", 140.0, 29.0], ["M9", 140.0, 35.0], ["M9", 140.0, 41.0], ["M9", 146.0, 29.0], ["M9", 146.0, 35.0], ["M9", 146.0, 41.0], ["M9", 152.0, 29.0], ["M9", 152.0, 35.0], ["M9", 152.0, 41.0],   # VSS_A2
    ["M9", 338.0, 29.0], ["M9", 338.0, 35.0], ["M9", 338.0, 41.0], ["M9", 344.0, 29.0], ["M9", 344.0, 35.0], ["M9", 344.0, 41.0], ["M9", 350.0, 29.0], ["M9", 350.0, 35.0], ["M9", 350.0, 41.0],   # VSS_A4
    ["M9", 542.0, 29.0], ["M9", 542.0, 35.0], ["M9", 542.0, 41.0], ["M9", 548.0, 29.0], ["M9", 548.0, 35.0], ["M9", 548.0, 41.0], ["M9", 554.0, 29.0], ["M9", 554.0, 35.0], ["M9", 554.0, 41.0],   # VSS_A6
    ["M9", 38.0, 129.0], ["M9", 38.0, 135.0], ["M9", 38.0, 141.0], ["M9", 44.0, 129.0], ["M9", 44.0, 135.0], ["M9", 44.0, 141.0], ["M9", 50.0, 129.0], ["M9", 50.0, 135.0], ["M9", 50.0, 141.0],   # VSS_B1
    ["M9", 242.0, 129.0], ["M9", 242.0, 135.0], ["M9", 242.0, 141.0], ["M9", 248.0, 129.0], ["M9", 248.0, 135.0], ["M9", 248.0, 141.0], ["M9", 254.0, 129.0], ["M9", 254.0, 135.0], ["M9", 254.0, 141.0],   # VSS_B3
    ["M9", 440.0, 129.0], ["M9", 440.0, 135.0], ["M9", 440.0, 141.0], ["M9", 446.0, 129.0], ["M9", 446.0, 135.0], ["M9", 446.0, 141.0], ["M9", 452.0, 129.0], ["M9", 452.0, 135.0], ["M9", 452.0, 141.0],   # VSS_B5
    ["M9", 638.0, 129.0], ["M9", 638.0, 135.0], ["M9", 638.0, 141.0], ["M9", 644.0, 129.0], ["M9", 644.0, 135.0], ["M9", 644.0, 141.0], ["M9", 650.0, 129.0], ["M9", 650.0, 135.0], ["M9", 650.0, 141.0],   # VSS_B7
    ["M9", 140.0, 229.0], ["M9", 140.0, 235.0], ["M9", 140.0, 241.0], ["M9", 146.0, 229.0], ["M9", 146.0, 235.0], ["M9", 146.0, 241.0], ["M9", 152.0, 229.0], ["M9", 152.0, 235.0], ["M9", 152.0, 241.0],   # VSS_C2
    ["M9", 338.0, 229.0], ["M9", 338.0, 235.0], ["M9", 338.0, 241.0], ["M9", 344.0, 229.0], ["M9", 344.0, 235.0], ["M9", 344.0, 241.0], ["M9", 350.0, 229.0], ["M9", 350.0, 235.0], ["M9", 350.0, 241.0],   # VSS_C4
    ["M9", 542.0, 229.0], ["M9", 542.0, 235.0], ["M9", 542.0, 241.0], ["M9", 548.0, 229.0], ["M9", 548.0, 235.0], ["M9", 548.0, 241.0], ["M9", 554.0, 229.0], ["M9", 554.0, 235.0], ["M9", 554.0, 241.0],   # VSS_C6
    ["M9", 38.0, 329.0], ["M9", 38.0, 335.0], ["M9", 38.0, 341.0], ["M9", 44.0, 329.0], ["M9", 44.0, 335.0], ["M9", 44.0, 341.0], ["M9", 50.0, 329.0], ["M9", 50.0, 335.0], ["M9", 50.0, 341.0],   # VSS_D1
    ["M9", 242.0, 329.0], ["M9", 242.0, 335.0], ["M9", 242.0, 341.0], ["M9", 248.0, 329.0], ["M9", 248.0, 335.0], ["M9", 248.0, 341.0], ["M9", 254.0, 329.0], ["M9", 254.0, 335.0], ["M9", 254.0, 341.0],   # VSS_D3
    ["M9", 440.0, 329.0], ["M9", 440.0, 335.0], ["M9", 440.0, 341.0], ["M9", 446.0, 329.0], ["M9", 446.0, 335.0], ["M9", 446.0, 341.0], ["M9", 452.0, 329.0], ["M9", 452.0, 335.0], ["M9", 452.0, 341.0],   # VSS_D5
    ["M9", 638.0, 329.0], ["M9", 638.0, 335.0], ["M9", 638.0, 341.0], ["M9", 644.0, 329.0], ["M9", 644.0, 335.0], ["M9", 644.0, 341.0], ["M9", 650.0, 329.0], ["M9", 650.0, 335.0], ["M9", 650.0, 341.0],   # VSS_D7
]

[files]
synth = "build/flow/kells_fra/synth/synth.v"
def = "build/flow/kells_fra/6_final.def"
gds = "build/flow/kells_fra/6_final.gds"

# The root clock gate checks (KELLS-FRA microarchitecture, section "Root clock gates"): the design's bench with a
# spy on the kit's clock-gate cell, which reaches inside the design, so it stands here as an extra
# bench on the RTL and not in the design's own bench, whose gate-level runs stay at the pins. Its
# catches count for the mutants check but not at a release.
[[extra_bench]]
top = "kells_fra_tb"
files = ["tb/kells_gate_check.sv", "tb/kells_fra_tb.sv"]
inc = ["tb"]
defines = ["KELLS_GATE_CHECKS"]
plusargs = ["+test=workload"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "kells_slice"
lef = "build/flow/kells_slice/abstract/kells_slice.lef"
gds = "build/flow/kells_slice/6_final.gds"
lib = { slow = "build/flow/kells_slice/abstract/kells_slice_ss.lib", typical = "build/flow/kells_slice/abstract/kells_slice_tt.lib", fast = "build/flow/kells_slice/abstract/kells_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; each slice's scan inputs, tied low in the RTL, join a top chain there and act only with scan_en high"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "block reset pin, asynchronous at the pin, synchronised into each domain"

# Register access of the top's ring station: the same station as in every slice (kells_ring).
# The top loads its read word in every cycle, so reg_rd is unused there and removed.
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
to = ["u_ring.reg_addr", "u_ring.reg_wdata", "u_ring.reg_wr"]
reason = "address, write data and direction held on ring_clk from the request toggle to the acknowledge, taken on clk after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_rdata"]
to = ["u_ring.read_word"]
reason = "read word held on clk from the acknowledge toggle to the next request, in either domain's reset too, taken on ring_clk after the synchronised acknowledge; asserted by the ring check runs (make ring-check)"
