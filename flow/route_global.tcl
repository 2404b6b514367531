# Global route results

source [file dirname [info script]]/route_report.tcl

report_corner_slack "Global route"
write_def $::env(RESULTS_DIR)/5_1_grt.def
