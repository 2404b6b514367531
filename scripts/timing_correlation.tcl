# Worst setup and hold of the final layout in one mode at one corner, as the
# flow's timer reads them on the final SPEF

foreach lib $::env(CORRELATION_LIBS) {
  read_liberty $lib
}
read_db $::env(CORRELATION_ODB)
read_spef $::env(CORRELATION_SPEF)

set ::clock_tree_built 1
source $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]

foreach {side label} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "CORRELATION $label none"
    exit 1
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  puts [format "CORRELATION %s %s %.2f %s" $::env(CORRELATION_MODE) $label $slack $endpoint]
}
