# Ten worst endpoints of one mode at one corner, on the sign-off run's
# parasitics, in the format of the sign-off timing reports

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)
if {![file readable $::env(PATHS_SPEF)]} {
  puts "FAIL worst paths: no parasitics $::env(PATHS_SPEF)"
  exit 1
}
read_spef $::env(PATHS_SPEF)

set ::clock_tree_built 1
source $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# The sign-off reports are in ns.
set_cmd_units -time ns -capacitance fF
report_checks -path_delay $::env(PATHS_DELAY) -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 4 > $::env(PATHS_REPORT)
