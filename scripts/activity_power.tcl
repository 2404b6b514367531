# Power of the routed engine from the simulated activity of its final netlist (a VCD or SAIF file)

set title [expr {[info exists ::env(POWER_TITLE)] ? $::env(POWER_TITLE) : "power"}]

proc fail {text} {
  puts "FAIL $::title: $text"
  exit 1
}

foreach name {POWER_NETLIST POWER_SPEF POWER_ACTIVITY} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name is not set or not readable"
  }
}
foreach name {POWER_LIBS POWER_SCOPE} {
  if {![info exists ::env($name)] || [llength $::env($name)] == 0} {
    fail "$name is not set"
  }
}

# Typical corner, with the memories' own typical views
set memories {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
foreach library $::env(POWER_LIBS) {
  if {![file readable $library]} {
    fail "library $library is not readable"
  }
  set stem [lindex [split [file tail $library] .] 0]
  if {$stem ni $memories && ![string match *_TT_* $stem]} {
    fail "library $library is not at the typical corner"
  }
  read_liberty $library
}
foreach memory $memories {
  if {[llength [get_lib_cells -quiet */$memory]] == 0} {
    fail "no view of $memory"
  }
}

read_verilog $::env(POWER_NETLIST)
if {[catch {link_design $::env(POWER_TOP)} message]} {
  fail "the netlist does not link: $message"
}
read_spef $::env(POWER_SPEF)

# Clock, in ps
set period [expr {1000.0 * ([info exists ::env(POWER_PERIOD_NS)] ? $::env(POWER_PERIOD_NS) : 1.0)}]
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]

# Every driver with a load must have its parasitics, and every pin its
# simulated activity. Unused adder outputs and the scan tie-offs drive
# nothing and have no net in the SPEF.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set parasitics [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $parasitics]} {
  fail "no parasitic annotation report"
}
set unloaded 0
set loaded {}
foreach line [split $parasitics \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] == 0} {
    lappend loaded $name
    continue
  }
  set loads 0
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && $net ne "NULL"} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                     + [llength [get_ports -quiet -of_objects $net]]}]
  }
  if {$loads} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
puts "parasitics: [llength $loaded] loaded drivers without them, $unloaded drivers without a load"
if {[llength $loaded]} {
  fail "drivers without parasitics: [lrange $loaded 0 9]"
}

# The simulator writes a SAIF file of the engine's nets, which the timer's
# reader matches to the top's ports only. Each net's toggle rate and duty go
# onto all of its pins instead.
if {[string match *.saif $::env(POWER_ACTIVITY)]} {
  set file [open $::env(POWER_ACTIVITY)]
  set text [read $file]
  close $file
  if {![regexp {\(DURATION (\d+)\)} $text -> duration] || ![regexp {\(TIMESCALE 1 ps\)} $text]} {
    fail "no duration in ps in $::env(POWER_ACTIVITY)"
  }
  set cycles [expr {$duration / $period}]

  # Only the engine's own nets: the memories' models follow as instances
  # of their own, whose nets are the macros' pins.
  set start [string first "(NET" $text]
  set end [string first "\n(INSTANCE" $text $start]
  if {$start < 0} {
    fail "no nets in $::env(POWER_ACTIVITY)"
  }
  if {$end > 0} {
    set text [string range $text $start $end]
  }
  set nets 0
  set found 0
  foreach {entry name high toggles} [regexp -all -inline {\n\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)} $text] {
    incr nets
    set name [string map {\\ {}} $name]
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $net] == 0} {
      set net [get_nets -quiet $name]
    }
    if {[llength $net] == 0} continue
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] == 0} continue
    incr found
    set_power_activity -pins $pins -activity [expr {$toggles / $cycles}] -duty [expr {double($high) / $duration}]
  }
  puts "activity: $found of $nets nets of the SAIF file matched, over $cycles cycles"
  if {$nets == 0 || $found < 0.99 * $nets} {
    fail "only $found of $nets nets of the SAIF file matched the netlist"
  }
} else {
  read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
  sta::redirect_string_begin
  report_activity_annotation
  set activity [sta::redirect_string_end]
  puts $activity
  if {![regexp {vcd\s+(\d+)} $activity -> annotated] || $annotated == 0} {
    fail "the activity file annotated no pin"
  }
  if {![regexp {unannotated\s+(\d+)} $activity -> missing] || $missing > 0} {
    fail "pins without simulated activity"
  }
}

report_power -digits 3

# Summary in mW
# design_power gives internal, switching, leakage and total for the design,
# then for the sequential, combinational, clock, macro and pad groups.
set power [lmap value [sta::design_power [sta::cmd_scene]] {expr {$value * 1e3}}]
puts [format "$title: %.2f mW (sequential %.2f, combinational %.2f, clock network %.2f, macros %.2f; leakage %.2f)" \
  [lindex $power 3] [lindex $power 7] [lindex $power 11] [lindex $power 15] [lindex $power 19] [lindex $power 2]]

# Power of every instance, for the breakdown by unit
if {[info exists ::env(POWER_INSTANCES)]} {
  with_output_to_variable table {report_power -instances [get_cells *] -digits 9}
  set file [open $::env(POWER_INSTANCES) w]
  puts $file $table
  close $file
}

