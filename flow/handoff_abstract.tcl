# Abstract and parasitics of the routed block

read_db $::env(HANDOFF_ODB)

# Block abstract
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Routed parasitics
# The rules hold a single model, so every corner gets the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
foreach spef $::env(HANDOFF_SPEFS) {
  write_spef $spef
}
