# Port timing at one corner, flat from the routed netlist or through the
# block's Liberty view, for the comparison of the two

set side $::env(HANDOFF_SIDE)
set cell $::env(HANDOFF_CELL)
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}

# Design
# The view is timed as an instance in a top of the block's own ports.
if {$side eq "flat"} {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $cell
  read_spef $::env(HANDOFF_SPEF)
} else {
  set in [open $::env(HANDOFF_NETLIST)]
  set header ""
  while {[gets $in line] >= 0 && ![regexp {\);\s*$} $line]} { append header $line }
  append header $line
  set declarations {}
  while {[gets $in line] >= 0 && ([string trim $line] eq "" || [regexp {^\s*(input|output)\s} $line])} {
    if {[string trim $line] ne ""} { lappend declarations [string trim $line] }
  }
  close $in
  if {![regexp "module\\s+$cell\\s*\\((.*)\\);" $header -> names]} {
    puts "FAIL no module header of $cell in $::env(HANDOFF_NETLIST)"
    exit 1
  }
  set names [lmap name [split $names ,] { string trim $name }]
  set connections [lmap name $names { format ".%s(%s)" $name $name }]
  set out [open $::env(HANDOFF_WRAPPER) w]
  puts $out "module ${cell}_top ([join $names {, }]);"
  foreach declaration $declarations { puts $out "  $declaration" }
  puts $out "  $cell u_block ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design ${cell}_top
}

# Constraints of the views, ports at the clock's edge
# The views' own constraints set derates, loads and exceptions. Uncertainty is
# left to the top, and every port is timed from the edge at the clock pin.
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
set held $::env(HANDOFF_HELD)
set inputs {}
set outputs {}
foreach port [get_ports *] {
  if {[get_full_name $port] in $sources || [get_full_name $port] in $held} continue
  if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
}
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs

# Worst path of a port, with 1 where it starts or ends at a memory
set memories $::env(HANDOFF_MEMORIES)
proc worst {port side direction} {
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  set path [lindex [find_timing_paths $ends $port -path_delay $side] 0]
  if {$path eq ""} { return {} }
  set memory 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    if {[get_property [$pin instance] ref_name] in $::memories} { set memory 1 }
  }
  return [list [get_property $path slack] $memory]
}

# Scan enable held high
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which leaves the registers behind the gate unclocked (the ends of three
# chains among them). The flat side therefore holds the scan flops' SE pins
# and leaves the gates' free, as the views were written.
if {$side eq "flat" && "scan_en" in $held} {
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
  puts "held [llength $enables] scan flop SE pins at 1 in place of scan_en"
}

# Bounds that ignore the clock latency
# A view carries them as clocked arcs, so the flat side reports the share of
# the bound that is used, and both sides are then timed without it, to
# compare like with like.
set in [open $::env(HANDOFF_SDC)]
set constraints [read $in]
close $in
foreach name $::env(HANDOFF_BOUNDED) {
  set pattern "^set_max_delay (\\S+) -ignore_clock_latency -from \\\[get_ports [string map {[ \\[ ] \\]} $name]\\\]$"
  if {![regexp -line -- $pattern $constraints -> bound]} {
    puts "FAIL $::env(HANDOFF_SDC) has no bound on $name"
    exit 1
  }
  if {$side eq "flat"} {
    set found [worst [get_ports $name] max input]
    if {![llength $found]} {
      puts "FAIL $name has no bounded path"
      exit 1
    }
    puts [format "BOUND %s %.2f" $name [expr {$bound - [lindex $found 0]}]]
  }
  unset_path_exceptions -setup -from [get_ports $name]
}

# Setup and hold of the inputs, clock-to-output of the outputs, in ps from
# the edge at the clock pin
proc report_ports {} {
  foreach port [concat $::inputs $::outputs] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach side {max min} {
      set found [worst $port $side $direction]
      if {$direction eq "input"} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
      } else {
        set check [expr {$side eq "max" ? "output_max" : "output_min"}]
      }
      if {![llength $found]} {
        puts "PORT $::side $name $check none"
        continue
      }
      lassign $found slack memory
      set value [expr {$side eq "min" ? ($direction eq "input" ? -$slack : $slack) : $::period - $slack}]
      puts [format "PORT %s %s %s %.2f %d" $::side $name $check $value $memory]
    }
  }
}
report_ports

# Clock insertion to the sinks
# The sinks are traced from the clock pin through buffers, inverters and clock
# gates. The timer's latency report counts register clock pins only, and a
# register file's write clock, which has no clock-to-output arc, is not one.
if {$side eq "flat"} {
  set queue {}
  foreach source $sources {
    set net [get_nets -quiet $source]
    if {![llength $net]} {
      puts "FAIL no net on the clock pin $source"
      exit 1
    }
    lappend queue $net
  }
  set sinks {}
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV|CKINV|ICG)} [get_property $cell ref_name]]} {
        lappend queue {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  if {![llength $sinks]} {
    puts "FAIL no clock sink found"
    exit 1
  }
  set early_time 1e9
  set late_time -1e9
  foreach pin $sinks {
    sta::redirect_string_begin
    report_arrival -digits 2 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts "FAIL no rising clock arrival at [get_full_name $pin]:\n$text"
      exit 1
    }
    if {$early < $early_time} {
      set early_time $early
      set early_pin $pin
    }
    if {$late > $late_time} {
      set late_time $late
      set late_pin $pin
    }
  }
  puts "clock sinks: [llength $sinks]"
  foreach {label time pin} [list min $early_time $early_pin max $late_time $late_pin] {
    set memory [expr {[get_property [get_cells -of_objects $pin] ref_name] in $memories}]
    puts "INSERTION $label $time [get_full_name $pin] $memory"
  }
}
