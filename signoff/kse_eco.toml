# Release 1.2: the verdict byte ECO on the routed database of release 1.1. The same limits as
# release 1.1; the design is the patched copy of the sources that make writes under the build
# folder, and the layout is the ECO's.
include = "signoff/kse.limits.toml"
design = "build/kse_eco/design.json"
patience = 3

[files]
synth = "build/kse_eco/synth/kse.v"
def = "build/kse_eco/final/kse.def"
gds = "build/kse_eco/final/kse.gds"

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_event_cdc.read_gray", "u_event_cdc.write_gray"]
reason = "event FIFO pointers in Gray code, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_core.u_sync.first_stage", "u_core_reset_os.u_sync.first_stage"]
reason = "raw core reset, an outside pin, into its synchronizers in both clock domains"

[[crossing]]
scheme = "reset"
from = ["os_rst_n"]
to = ["u_os_reset_core.u_sync.first_stage", "u_os_reset_os.u_sync.first_stage"]
reason = "raw order-state reset, an outside pin, into its synchronizers in both clock domains"

[[crossing]]
scheme = "reset"
from = ["u_event_cdc.read_in_reset", "u_event_cdc.write_in_reset"]
reason = "each side's flush flag, held two cycles of the far clock, into a two-flop synchronizer there"

[[crossing]]
scheme = "qualified"
from = ["u_event_cdc.g_entry*.word"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["event_data[63]"]
reason = "bit 63 of an event word is zero by the interface and carries no record"

# FROZEN
# The start is release 1.1's final layout as make rebuilds it. The ECO may add cells, remove the
# cells that the change leaves without loads and the fillers under the new cells, and reroute
# the nets whose pins change; nothing else of the start may differ.
[frozen]
start = "build/kse/final/kse.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The 34 cells of release 1.1's kind pick that drove only the old D pin of l4_verdict[6]. The
# ECO stage finds them by their lost loads and lists them in its report
# 5_5_verdict_eco_removed.txt; this list is that report's first column.
except = [
  "u_lookup._04636_", "u_lookup._04637_", "u_lookup._04638_", "u_lookup._04639_",
  "u_lookup._04640_", "u_lookup._04641_", "u_lookup._04642_", "u_lookup._04643_",
  "u_lookup._04666_", "u_lookup._04671_", "u_lookup._04674_", "u_lookup._04692_",
  "u_lookup._04693_", "u_lookup._04710_", "u_lookup._04711_", "u_lookup._04712_",
  "u_lookup._04713_", "u_lookup._04714_", "u_lookup._04715_", "u_lookup._04716_",
  "u_lookup._04717_", "u_lookup._04732_", "u_lookup._04733_", "u_lookup._04734_",
  "u_lookup._04735_", "u_lookup._04738_", "u_lookup._05433_", "u_lookup._05450_",
  "u_lookup._05451_", "u_lookup._05462_", "u_lookup._05463_", "u_lookup._05464_",
  "u_lookup._05465_", "u_lookup._05466_"
]
reason = "the change leaves these cells of the old kind pick without loads, and the ECO removes them"

# GOALS OF THE ECO
# Derived in the ECO's run record before the sign-off run: 43 new cells (32 pair gates, 8 and 2
# AND4s and the NAND2 of the flag), the 34 cells of the old cone, no start cell moved or resized,
# and at most 300 rerouted nets (235 nets whose pins change, with room for neighbours that the
# router lays again around the new pins).
[[goal]]
figure = "cells_added"
max = 43

[[goal]]
figure = "cells_removed"
max = 34

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
