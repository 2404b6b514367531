# Checks of the hand-off views: LEF against the routed DEF, Liberty read back

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# Die and pins of the DEF
set def [open $::env(HANDOFF_DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} continue
  if {[regexp {^PINS (\d+)} $line -> def_pins]} break
}
set def_names {}
while {[gets $def line] >= 0 && ![regexp {^END PINS} $line]} {
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} { lappend def_names $name }
}
close $def
set def_width [expr {double($x1 - $x0) / $dbu}]
set def_height [expr {double($y1 - $y0) / $dbu}]

# Size and pins of the LEF
set lef_names {}
set lef [open $::env(HANDOFF_LEF)]
while {[gets $lef line] >= 0} {
  regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> lef_width lef_height
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { lappend lef_names $name }
}
set lef_pins [llength $lef_names]
close $lef
puts [format "LEF %.3f x %.3f um, %d pins; DEF %.3f x %.3f um, %d pins" \
  $lef_width $lef_height $lef_pins $def_width $def_height $def_pins]
if {abs($lef_width - $def_width) > 0.001 || abs($lef_height - $def_height) > 0.001} {
  fail "the LEF's size differs from the DEF's die"
}
if {$lef_pins != $def_pins} {
  fail "the LEF has $lef_pins pins and the DEF $def_pins"
}
if {[lsort $lef_names] ne [lsort $def_names]} {
  fail "the LEF's pin names differ from the DEF's"
}

# Clock-to-output of a Liberty file at the smallest slew and load: the
# latest of the late arcs and the earliest of the early ones, which carry an
# sdf_cond
proc clock_to_output {file} {
  set in [open $file]
  set late 0.0
  set early 1e9
  set pin ""
  set table 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
    if {[regexp {^\s*timing\s*\(} $line]} {
      set related ""
      set type ""
      set side late
      continue
    }
    regexp {related_pin\s*:\s*"?([^";]+)"?} $line -> related
    regexp {timing_type\s*:\s*"?([^";]+)"?} $line -> type
    if {[regexp {sdf_cond} $line]} { set side early }
    if {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} { set table 1 }
    if {$table && [regexp {values\s*\(\s*"?\s*([-0-9.eE+]+)} $line -> value]} {
      set table 0
      if {$related ne "clk" || $type ne "rising_edge"} continue
      if {$side eq "late" && $value > $late} {
        set late $value
        set late_pin $pin
      }
      if {$side eq "early" && $value < $early} {
        set early $value
        set early_pin $pin
      }
    }
  }
  close $in
  return [list $late $late_pin $early $early_pin]
}

# Liberty views
set cell_name $::env(HANDOFF_CELL)
set seen {}
foreach tag {SS FF} {
  set file $::env(HANDOFF_$tag)
  if {[catch {read_liberty $file} message]} {
    fail "$tag: $file does not read: $message"
    continue
  }
  foreach cell [get_lib_cells */$cell_name] {
    set library [[$cell liberty_library] name]
    if {$library ni $seen} break
  }
  lappend seen $library
  if {[llength [get_lib_pins $library/$cell_name/clk]] != 1} {
    fail "$tag: no clk pin"
  }
  set roles {}
  set timed {}
  foreach arcset [$cell timing_arc_sets] {
    dict incr roles [$arcset role]
    foreach port [list [$arcset from] [$arcset to]] {
      if {$port ne "NULL"} { dict set timed [$port name] 1 }
    }
  }
  set ports 0
  set untimed {}
  foreach port [get_lib_pins $library/$cell_name/*] {
    if {[$port is_bus]} continue
    incr ports
    if {![dict exists $timed [$port name]]} { lappend untimed [$port name] }
  }
  puts "$tag: $library, $ports ports, arcs by role: $roles"
  if {[llength $untimed]} {
    fail "$tag: [llength $untimed] ports without an arc: [lrange $untimed 0 9]"
  }
  lassign [clock_to_output $file] late($tag) late_pin early($tag) early_pin
  puts [format "%s: clock-to-output %.1f ps latest (%s), %.1f ps earliest (%s)" \
    $tag $late($tag) $late_pin $early($tag) $early_pin]
}

# The fast view is faster
foreach side {late early} {
  if {![info exists ${side}(SS)] || ![info exists ${side}(FF)]} continue
  set ss [set ${side}(SS)]
  set ff [set ${side}(FF)]
  if {!($ff < $ss)} {
    fail "the FF view's $side clock-to-output ($ff) is not below the SS view's ($ss)"
  }
}

puts "handoff check: $failures failures"
if {$failures} { exit 1 }
