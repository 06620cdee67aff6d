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
