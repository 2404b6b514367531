# Final timing on the sign-off extraction
# The final report's own SPEF comes from the layout tool's extractor, so it is
# written again from the final DEF, as the ECO stage does.

source [file dirname [info script]]/route_report.tcl

read_routed_parasitics $::env(RESULTS_DIR)/6_final.def $::env(RESULTS_DIR)/6_final.spef
report_corner_slack "Final"
report_clock_latency
