# Release 1.3: the clipping monitor, as a functional ECO on the routed layout
# of release 1.2
include = "signoff/req_engine.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/req_engine.v"
def = "build/flow/results/asap7/req_engine/eco/6_final.def"
gds = "build/flow/results/asap7/req_engine/eco/6_final.gds"

[frozen]
start = "build/flow/results/asap7/req_engine/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # added flops: the clip count, the clip flag and the tail's two clip stages
  "u_status.count_clip*",
  "u_status.pending_flags[6]*",
  "u_tail.clip_beat*",
  "u_tail.clip_event*",
  # removed: the old next-state gates of words_waiting[7:1] and status_data[6]
  "_068970_", "_084040_", "_084041_", "_084042_", "_084043_",
  "_084044_", "_084045_", "_097697_", "_097698_", "_097699_",
]
reason = "the patch adds twelve flops and removes the ten gates of the old next state that drive nothing once the changed registers take their new logic; fill around the new cells is placed again"

# The ECO's own targets, as the plan in the specification predicts them
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

[[mode]]
name = "func"
sdc = ["constraints/req_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/req_engine_shift.sdc"]

# Budgets beyond the specification's: scan ports in functional mode, where
# scan_en cuts their paths, and the functional ports while shifting.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "err_*"
modes = ["shift"]
input_ns = [0.0, 0.550]

# Memories with our own models; the kit's regfile model has the wrong ports
# and its RAM model ORs writes.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through the two-flop synchronizer u_reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "while shifting, the reset still clears only the synchronizer, whose flops are not on a chain"


# Hand-off views of the ECO layout, built again by make signoff
[[rebuilt]]
committed = "views/eco/req_engine.lef"
built = "build/handoff_eco/req_engine.lef"

[[rebuilt]]
committed = "views/eco/req_engine_SS.lib"
built = "build/handoff_eco/req_engine_SS.lib"

[[rebuilt]]
committed = "views/eco/req_engine_FF.lib"
built = "build/handoff_eco/req_engine_FF.lib"
