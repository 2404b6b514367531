# Failing setup endpoints of a layout at one corner, grouped by unit and register

foreach library $::env(CLASSES_LIBS) {
  read_liberty $library
}
read_db $::env(CLASSES_ODB)

# Parasitics: a SPEF, or the estimate of placement or global routing
set parasitics $::env(CLASSES_PARASITICS)
if {$parasitics in {placement global_routing}} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -$parasitics
} elseif {[file readable $parasitics]} {
  read_spef $parasitics
} else {
  puts "FAIL path classes: no parasitics $parasitics"
  exit 1
}

# Before the clock tree the clock is ideal.
set ::clock_tree_built $::env(CLASSES_PROPAGATED)
source $::env(CLASSES_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# A register's class is its name without the bit index; a port's is its bus.
proc register_class {name} {
  regsub {\$_[A-Z0-9_]+$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

proc stage_count {path} {
  set count 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr count
    }
  }
  return $count
}

# Slacks are in the libraries' unit, ps.
set margin [expr {[info exists ::env(CLASSES_MARGIN)] ? $::env(CLASSES_MARGIN) : 0.0}]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $margin]
set all_paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1]
if {![llength $all_paths]} {
  puts "FAIL path classes: no setup paths"
  exit 1
}
set worst [tcl::mathfunc::min {*}[lmap path $all_paths { get_property $path slack }]]
puts "path classes: worst setup slack [format %.1f $worst] ps"

set out [open $::env(CLASSES_OUT) w]
puts $out "slack_ps\tstages\tend_class\tstart_class\tendpoint\tstartpoint"
set classes {}
foreach path $paths {
  set slack [get_property $path slack]
  set end_pin [get_property $path endpoint]
  set start_pin [get_property $path startpoint]
  set end_cell [get_cells -quiet -of_objects $end_pin]
  set start_cell [get_cells -quiet -of_objects $start_pin]
  # A port's pin belongs to the top cell, whose name is empty.
  set end_name [expr {$end_cell eq "" ? "" : [get_full_name $end_cell]}]
  if {$end_name eq ""} {
    set end_name [get_full_name $end_pin]
  }
  set start_name [expr {$start_cell eq "" ? "" : [get_full_name $start_cell]}]
  if {$start_name eq ""} {
    set start_name [get_full_name $start_pin]
  }
  set end_class [register_class $end_name]
  set start_class [register_class $start_name]
  set stages [stage_count $path]
  puts $out [format "%.1f\t%d\t%s\t%s\t%s\t%s" $slack $stages $end_class $start_class $end_name $start_name]
  if {![dict exists $classes $end_class]} {
    dict set classes $end_class [list $slack 0 $stages $start_class]
  }
  dict set classes $end_class [lreplace [dict get $classes $end_class] 1 1 \
    [expr {[lindex [dict get $classes $end_class] 1] + 1}]]
}
close $out

puts "path classes: [llength $paths] endpoints at or below $margin ps, [dict size $classes] classes"
puts [format "%-9s %-9s %-6s %-60s %s" "worst ps" endpoints stages "endpoint class" "start class of the worst"]
set rows {}
dict for {class data} $classes {
  lappend rows [list $class {*}$data]
}
foreach row [lsort -real -index 1 $rows] {
  lassign $row class slack count stages start
  puts [format "%-9.1f %-9d %-6d %-60s %s" $slack $count $stages $class $start]
}
