# Global route results

source [file dirname [info script]]/route_report.tcl
source [file dirname [info script]]/memory_hold.tcl

clear_memory_hold_margin

report_corner_slack "Global route"
write_def $::env(RESULTS_DIR)/5_1_grt.def
