# Worst setup and hold of the hand-off netlist, SPEF and one mode's SDC at one corner,
# in a session that reads nothing else

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_CELL)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# Scan enable held high
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# so in shift the registers behind the gates, nearly all of them, would go
# unclocked. The scan flops' SE pins are held instead, and the gates' left
# free, as the sign-off times them.
if {$::env(HANDOFF_MODE) eq "shift"} {
  set enables {}
  foreach pin [get_pins */SE] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend enables $pin }
  }
  if {![llength $enables]} {
    puts "FAIL no scan flop SE pin found"
    exit 1
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $enables
}

foreach {side label} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "CORRELATION $label none"
    exit 1
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "CORRELATION %s %s %.2f %s" $::env(HANDOFF_MODE) $label [get_property $path slack] $endpoint]
}
