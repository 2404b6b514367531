# Release 1.6: the 1.1 GHz grade of the four-tap derivative, a layout of its
# own from synthesis of the 1.5 function, in the slot of release 1.5
include = "signoff/req_engine_t4_1100.limits.toml"
design = "t4_1100/design.json"

[files]
synth = "build/t4_1100/synth/req_engine_t4.v"
def = "build/t4_1100/flow/results/asap7/req_engine_t4/base/6_final.def"
gds = "build/t4_1100/flow/results/asap7/req_engine_t4/base/6_final.gds"

# Either grade must fit the same slot. The start is the routed 1.5 database as
# its DEF, since the sign-off's reader takes an older database schema than the
# layout tool writes.
[frozen]
start = "build/t4/flow/results/asap7/req_engine_t4/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a speed grade for the slot of release 1.5: a new layout behind the same ports, pin shapes, pin order and outline"

[[mode]]
name = "func"
sdc = ["constraints/req_engine_t4_1100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/req_engine_t4_1100_shift.sdc"]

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

# Hand-off views of the grade, built again by make signoff
[[rebuilt]]
committed = "views/t4_1100/req_engine_t4.lef"
built = "build/t4_1100/handoff/req_engine_t4.lef"

[[rebuilt]]
committed = "views/t4_1100/req_engine_t4_SS.lib"
built = "build/t4_1100/handoff/req_engine_t4_SS.lib"

[[rebuilt]]
committed = "views/t4_1100/req_engine_t4_FF.lib"
built = "build/t4_1100/handoff/req_engine_t4_FF.lib"
