# Hold of the paths that SLVT flops launch, at one corner and in one mode

foreach library $::env(LAUNCH_LIBS) {
  read_liberty $library
}
read_db $::env(LAUNCH_ODB)
if {![file readable $::env(LAUNCH_SPEF)]} {
  puts "FAIL launch hold: no parasitics $::env(LAUNCH_SPEF)"
  exit 1
}
read_spef $::env(LAUNCH_SPEF)

set ::clock_tree_built 1
source $::env(LAUNCH_SDC)
set_propagated_clock [all_clocks]

set flops [get_cells -quiet * -filter "ref_name =~ SDFH*_ASAP7_75t_SL"]
if {![llength $flops]} {
  puts "FAIL launch hold: no SLVT flop"
  exit 1
}
set clock_pins [get_pins -of_objects $flops -filter "lib_pin_name == CLK"]

# Slacks are in the libraries' unit, ps.
set paths [find_timing_paths -from $clock_pins -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max 10]
set worst [find_timing_paths -from $clock_pins -path_delay min -group_path_count 1 -endpoint_path_count 1]
if {![llength $worst]} {
  puts "FAIL launch hold: no hold path from the SLVT flops"
  exit 1
}
set scan 0
foreach path $paths {
  if {[get_property [get_property $path endpoint] lib_pin_name] eq "SI"} {
    incr scan
  }
}
set path [lindex $worst 0]
puts [format "launch hold: %d SLVT flops, worst %.1f ps from %s to %s, %d endpoints under 10 ps (%d of them scan links)" \
  [llength $flops] [get_property $path slack] [get_full_name [get_property $path startpoint]] \
  [get_full_name [get_property $path endpoint]] [llength $paths] $scan]
