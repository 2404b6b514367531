# Liberty view of the routed block at one corner
# Only this corner is loaded: with several, every view gets the slow
# clock-to-output.

set corner $::env(HANDOFF_CORNER)

# Libraries
define_corners $corner
foreach library $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $library
}

# Routed design
read_db $::env(HANDOFF_ODB)
read_spef -corner $corner $::env(HANDOFF_SPEF)

# Timer settings of the layout tool
# They make it time each input of a gate on its own, as sign-off does. By
# default it times inputs that share a net as switching together, which put
# the in_data arcs up to 15 ps outside the flat timing.
source $::env(HANDOFF_SETTINGS)

# Constraints with the tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Timing summary
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_latency -digits 1

# Timing model
write_timing_model -scene $corner -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_CELL) $::env(HANDOFF_LIB)
