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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "block reset pin, asynchronous at the pin, synchronised into each domain"
