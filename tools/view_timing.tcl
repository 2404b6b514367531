# Timer settings of the layout tool for the hand-off views

# Sign-off times each input of a gate on its own. With joint inputs on (the
# default), an AO32 whose A2 and A3 share a net made the in_data arcs of the
# 1.0 views up to 15 ps wider than the flat timing.
set_joint_inputs 0
