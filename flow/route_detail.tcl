# Detailed route results

source [file dirname [info script]]/route_pin_vias.tcl

clear_memory_pin_vias
write_def $::env(RESULTS_DIR)/5_2_route.def
