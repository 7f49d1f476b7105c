# kells_fra: the implementation's part of the sign-off configuration
include = "signoff/kells_fra.limits.toml"
design = "designs/kells_fra.json"

# The locked limits set ir_drop_pct to the specification's 3% per rail, and an included value can't
# be set again, so the level's share is held as a goal on the same figure.
[[goal]]
figure = "ir_drop_pct"
max = 1.2                      # this level's share of 3%; the slice keeps 1.8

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

# Power feed: the bump sites of the specification's power plan ("Static IR drop"), each on the
# nearest M9 strap of its own net, fed at three points within its 16 um pad. The floorplan checks
# that every point lies on its strap (the same list stands in the top's flow settings).
[power]
sources.VDD = [
    ["M9", 44.6, 29.0], ["M9", 44.6, 35.0], ["M9", 44.6, 41.0],   # VDD_A1
    ["M9", 244.6, 29.0], ["M9", 244.6, 35.0], ["M9", 244.6, 41.0],   # VDD_A3
    ["M9", 444.6, 29.0], ["M9", 444.6, 35.0], ["M9", 444.6, 41.0],   # VDD_A5
    ["M9", 644.6, 29.0], ["M9", 644.6, 35.0], ["M9", 644.6, 41.0],   # VDD_A7
    ["M9", 144.6, 129.0], ["M9", 144.6, 135.0], ["M9", 144.6, 141.0],   # VDD_B2
    ["M9", 344.6, 129.0], ["M9", 344.6, 135.0], ["M9", 344.6, 141.0],   # VDD_B4
    ["M9", 544.6, 129.0], ["M9", 544.6, 135.0], ["M9", 544.6, 141.0],   # VDD_B6
    ["M9", 44.6, 229.0], ["M9", 44.6, 235.0], ["M9", 44.6, 241.0],   # VDD_C1
    ["M9", 244.6, 229.0], ["M9", 244.6, 235.0], ["M9", 244.6, 241.0],   # VDD_C3
    ["M9", 444.6, 229.0], ["M9", 444.6, 235.0], ["M9", 444.6, 241.0],   # VDD_C5
    ["M9", 644.6, 229.0], ["M9", 644.6, 235.0], ["M9", 644.6, 241.0],   # VDD_C7
    ["M9", 144.6, 329.0], ["M9", 144.6, 335.0], ["M9", 144.6, 341.0],   # VDD_D2
    ["M9", 344.6, 329.0], ["M9", 344.6, 335.0], ["M9", 344.6, 341.0],   # VDD_D4
    ["M9", 544.6, 329.0], ["M9", 544.6, 335.0], ["M9", 544.6, 341.0],   # VDD_D6
]
sources.VSS = [
    ["M9", 142.0, 29.0], ["M9", 142.0, 35.0], ["M9", 142.0, 41.0],   # VSS_A2
    ["M9", 342.0, 29.0], ["M9", 342.0, 35.0], ["M9", 342.0, 41.0],   # VSS_A4
    ["M9", 542.0, 29.0], ["M9", 542.0, 35.0], ["M9", 542.0, 41.0],   # VSS_A6
    ["M9", 42.0, 129.0], ["M9", 42.0, 135.0], ["M9", 42.0, 141.0],   # VSS_B1
    ["M9", 242.0, 129.0], ["M9", 242.0, 135.0], ["M9", 242.0, 141.0],   # VSS_B3
    ["M9", 442.0, 129.0], ["M9", 442.0, 135.0], ["M9", 442.0, 141.0],   # VSS_B5
    ["M9", 642.0, 129.0], ["M9", 642.0, 135.0], ["M9", 642.0, 141.0],   # VSS_B7
    ["M9", 142.0, 229.0], ["M9", 142.0, 235.0], ["M9", 142.0, 241.0],   # VSS_C2
    ["M9", 342.0, 229.0], ["M9", 342.0, 235.0], ["M9", 342.0, 241.0],   # VSS_C4
    ["M9", 542.0, 229.0], ["M9", 542.0, 235.0], ["M9", 542.0, 241.0],   # VSS_C6
    ["M9", 42.0, 329.0], ["M9", 42.0, 335.0], ["M9", 42.0, 341.0],   # VSS_D1
    ["M9", 242.0, 329.0], ["M9", 242.0, 335.0], ["M9", 242.0, 341.0],   # VSS_D3
    ["M9", 442.0, 329.0], ["M9", 442.0, 335.0], ["M9", 442.0, 341.0],   # VSS_D5
    ["M9", 642.0, 329.0], ["M9", 642.0, 335.0], ["M9", 642.0, 341.0],   # VSS_D7
]

[files]
synth = "build/flow/kells_fra/synth/synth.v"
def = "build/flow/kells_fra/6_final.def"
gds = "build/flow/kells_fra/6_final.gds"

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
scheme = "qualified"
from = ["u_ring.hold_addr", "u_ring.hold_wdata", "u_ring.hold_write"]
to = ["u_ring.reg_addr", "u_ring.reg_wdata", "u_ring.reg_wr"]
reason = "address, write data and direction held on ring_clk from the request toggle to the acknowledge, taken on clk after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_rdata"]
to = ["u_ring.read_word"]
reason = "read word held on clk from the acknowledge toggle to the next request, taken on ring_clk after the synchronised acknowledge"
