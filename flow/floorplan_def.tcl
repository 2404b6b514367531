# Floorplan with its grid, as DEF
write_def $::env(RESULTS_DIR)/2_floorplan.def
