# Clock insertion delay, skew and clock slew of a routed layout in one mode

set platform /opt/orfs/flow/platforms/asap7
set insertion_max [expr {[info exists ::env(INSERTION_MAX_PS)] ? $::env(INSERTION_MAX_PS) : 350.0}]
set skew_max [expr {[info exists ::env(SKEW_MAX_PS)] ? $::env(SKEW_MAX_PS) : 80.0}]
set failures 0

# Libraries, one corner each
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavour {L SL} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_${tag}_nldm_*] {
      read_liberty -corner $corner $library
    }
  }
  foreach memory {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
  }
}

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(CLOCK_TREE_DEF)

# Constraints
# A clock slew limit is caught as the SDC sets it, so that it can be held
# against the pins of the clock network alone.
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    foreach word $args {
      if {[string is double -strict $word]} {
        set ::clock_slew_limit $word
        break
      }
    }
  }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# Parasitics, read once for each corner
set spef /tmp/clock_check_[pid].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
file delete $spef

# Clock network
# The network is traced from the clock port through buffers, inverters and
# clock gates, and every other pin that it reaches is a sink. The timer's own
# list of register clock pins leaves out a register file's write clock, which
# has setup and hold arcs but no clock-to-output arc.
set block [ord::get_db_block]
set queue [list [[$block findBTerm clk] getNet]]
set pins {}
set sinks {}
set sink_set [dict create]
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend pins $name
    if {![$iterm isInputSignal]} continue
    if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } else {
      set name [get_full_name [get_pins $name]]
      lappend sinks $name
      dict set sink_set $name [expr {[[$inst getMaster] getType] eq "BLOCK"}]
    }
  }
}

# Sinks against the cells
# A sink must be a clock pin of its cell, and every clock pin of a register
# or memory must be on the network.
set flop_sinks 0
set memory_sinks 0
foreach name $sinks {
  set pin [get_pins $name]
  if {![get_property [get_property $pin liberty_port] is_clock]} {
    puts "FAIL the clock reaches $name, which is not a clock pin"
    incr failures
  }
  if {[dict get $sink_set $name]} {
    incr memory_sinks
  } else {
    incr flop_sinks
  }
}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $sink_set [get_full_name $pin]]} {
    puts "FAIL register clock pin [get_full_name $pin] is not on the clock network"
    incr failures
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set name [get_full_name $pin]
    if {[get_property [get_property $pin liberty_port] is_clock] && ![dict exists $sink_set $name]} {
      puts "FAIL memory clock pin $name is not on the clock network"
      incr failures
    }
  }
}
puts "clock network: [llength $sinks] sinks, $flop_sinks flop and $memory_sinks memory clock pins"

# Insertion and skew
# Insertion is the latest late arrival at a sink. Skew is the spread of the
# arrivals taken midway between early and late, so that the derates of the
# SDC do not count as skew.
foreach corner {slow fast} {
  set latest 0.0
  set middle_min 1e9
  set middle_max -1e9
  set counted 0
  set missing 0
  foreach name $sinks {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $name]}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts "FAIL no rising clock arrival at $name at $corner"
      incr missing
      continue
    }
    set middle [expr {($early + $late) / 2.0}]
    if {[dict get $sink_set $name]} {
      puts [format "%s: memory clock pin %s at %.1f ps" $corner $name $late]
    }
    if {$late > $latest} {
      set latest $late
      set latest_pin $name
    }
    if {$middle < $middle_min} {
      set middle_min $middle
      set earliest_pin $name
    }
    if {$middle > $middle_max} {
      set middle_max $middle
      set last_pin $name
    }
    incr counted
  }
  if {$missing || !$counted} {
    puts "FAIL $missing of [llength $sinks] sinks have no arrival at $corner"
    incr failures
    continue
  }
  set skew [expr {$middle_max - $middle_min}]
  puts [format "%s: %d sinks, insertion %.1f ps (%s), skew %.1f ps (%s to %s)" \
    $corner $counted $latest $latest_pin $skew $earliest_pin $last_pin]
  if {$latest > $insertion_max} {
    puts "FAIL insertion delay at $corner is [format %.1f $latest] ps, over $insertion_max ps"
    incr failures
  }
  if {$skew > $skew_max} {
    puts "FAIL skew at $corner is [format %.1f $skew] ps, over $skew_max ps"
    incr failures
  }
}

# Clock slew
# Every pin of the clock network, from the port through buffers and gates.
if {[info exists ::clock_slew_limit]} {
  foreach corner {slow fast} {
    set worst 0.0
    set over 0
    foreach name $pins {
      set pin [get_pins $name]
      with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
      foreach {-> slew} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $text] {
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $name
        }
        if {$slew > $::clock_slew_limit} {
          incr over
        }
      }
    }
    puts [format "%s: %d clock pins, slew up to %.1f ps (%s), limit %s ps" $corner [llength $pins] $worst $worst_pin $::clock_slew_limit]
    if {$over} {
      puts "FAIL $over clock pin edges at $corner are over the slew limit of $::clock_slew_limit ps"
      incr failures
    }
  }
} else {
  puts "the SDC sets no clock slew limit"
}

if {$failures} {
  puts "$failures clock tree checks failed"
  exit 1
}
puts "clock tree checks passed"
