# Worst setup and hold of the hand-off netlist, SPEF and one mode's SDC at one corner,
# in a session that reads nothing else

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_CELL)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

foreach {side label} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "CORRELATION $label none"
    exit 1
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "CORRELATION %s %s %.2f %s" $::env(HANDOFF_MODE) $label [get_property $path slack] $endpoint]
}
