# Final timing, one parasitics file read for each corner

source [file dirname [info script]]/route_report.tcl

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_corner_slack "Final"
report_clock_latency
