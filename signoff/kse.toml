include = "signoff/kse.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/kse/synth/kse.v"
def = "build/kse/final/kse.def"
gds = "build/kse/final/kse.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kse_shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the chains stitched on the placed database"

# SCAN PORTS IN FUNCTIONAL MODE
# The chains shift only in the shift mode, which holds the scan ports to 2.5 ns. In the
# functional mode scan_en is 0 and the south edge has no budget of its own, so the scan
# ports take the tightest budget of the core clock's edges (the west edge's 390 ps).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
