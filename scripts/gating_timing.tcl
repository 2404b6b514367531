# Setup and hold at the enable pin of every clock gate of the final layout,
# in one mode at one corner

proc fail {text} {
  puts "FAIL gating timing: $text"
  exit 1
}

foreach lib $::env(GATING_LIBS) {
  read_liberty $lib
}
read_db $::env(GATING_ODB)
read_spef $::env(GATING_SPEF)

set ::clock_tree_built 1
source $::env(GATING_SDC)
set_propagated_clock [all_clocks]

set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
if {[llength $enables] == 0} {
  fail "no clock gate found"
}

foreach {side label} {max setup min hold} {
  set paths [find_timing_paths -to $enables -path_delay $side -group_path_count [llength $enables] -endpoint_path_count 1 -sort_by_slack]
  set timed [llength $paths]
  if {$timed < [llength $enables]} {
    fail "$label: only $timed of [llength $enables] gate enables are timed"
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  puts [format "gating %s %s: %.1f ps at %s, %d gate enables timed" $::env(GATING_CORNER) $label $slack $endpoint $timed]
  if {$slack < 0} {
    fail "$label slack $slack ps at $endpoint"
  }
}
puts "gating timing passed"
