# Hold endpoints, clock arrivals and hold buffers of a layout at one corner

foreach library $::env(BREAKDOWN_LIBS) {
  read_liberty $library
}
read_db $::env(BREAKDOWN_ODB)

# Parasitics: a SPEF, or the estimate of placement or global routing
set parasitics $::env(BREAKDOWN_PARASITICS)
if {$parasitics in {placement global_routing}} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -$parasitics
} elseif {[file readable $parasitics]} {
  read_spef $parasitics
} else {
  puts "FAIL hold breakdown: no parasitics $parasitics"
  exit 1
}

# The flow's constraints: scan_en free, so that shift paths are timed too
set ::env(LAYOUT_SCAN_FREE) 1
set ::clock_tree_built 1
source $::env(BREAKDOWN_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(BREAKDOWN_DIR)
file mkdir $out_dir

proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {- -}
}

# Driver of the net at a clock pin: the leaf of the tree
proc clock_leaf {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return - }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_full_name [get_cells -of_objects $driver]]
  }
  return port
}

proc endpoint_class {cell pin} {
  set master [get_property $cell ref_name]
  if {[string match fake* $master]} { return memory }
  if {[string match SDFH* $master] && $pin eq "SI"} { return scan }
  return flop
}

# Endpoints
# One worst hold path for each endpoint. The launch clock pin of a register
# is its only clock pin, or the memory's first one.
set rows {}
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $paths]} {
  puts "FAIL hold breakdown: no hold paths"
  exit 1
}
foreach path $paths {
  set end_pin [get_property $path endpoint]
  set end_name [get_full_name $end_pin]
  if {[catch {get_cells -of_objects $end_pin} end_cell] || $end_cell eq ""} {
    set class port
    set capture_pin -
  } else {
    set class [endpoint_class $end_cell [get_property $end_pin lib_pin_name]]
    set target [$path target_clk_path]
    set capture_pin [expr {$target eq "NULL" ? "-" : [get_full_name [get_property $target pin]]}]
  }

  set start_pin [get_property $path startpoint]
  set launch_pin -
  if {![catch {get_cells -of_objects $start_pin} start_cell] && $start_cell ne ""} {
    set clock_pins [get_pins -of_objects $start_cell -filter "is_clock"]
    if {[llength $clock_pins]} {
      set launch_pin [get_full_name [lindex $clock_pins 0]]
    }
  }

  # Delay of the hold cells on the path, input to output
  set hold_cells 0
  set hold_delay 0.0
  set previous_arrival ""
  set previous_inst ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set inst [file dirname $name]
    if {[string match hold* $inst] && $inst eq $previous_inst} {
      incr hold_cells
      set hold_delay [expr {$hold_delay + $arrival - $previous_arrival}]
    }
    set previous_arrival $arrival
    set previous_inst $inst
  }

  set library_hold [expr {[$path is_check] ? [$path margin] * 1e12 : 0.0}]
  lappend rows [list $end_name $class [get_property $path slack] $library_hold \
    [expr {[$path check_crpr] * 1e12}] $capture_pin [get_full_name $start_pin] $launch_pin \
    $hold_cells [format %.3f $hold_delay]]
}

# Clock pins: arrivals and leaves
set pins {}
foreach row $rows {
  lappend pins [lindex $row 5] [lindex $row 7]
}
set out [open $out_dir/clock_pins.tsv w]
puts $out "pin\tearly\tlate\tleaf"
foreach pin [lsort -unique $pins] {
  if {$pin eq "-"} continue
  lassign [clock_arrival [get_pins $pin]] early late
  puts $out "$pin\t$early\t$late\t[clock_leaf [get_pins $pin]]"
}
close $out

set out [open $out_dir/endpoints.tsv w]
puts $out "endpoint\tclass\tslack\tlibrary_hold\tcrpr\tcapture_pin\tstartpoint\tlaunch_pin\thold_cells\thold_delay"
foreach row $rows {
  puts $out [join $row \t]
}
close $out

# Hold buffers
# What each one drives: directly, and through further hold buffers to the
# pins that are not hold buffers.
proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[string match hold* [$inst getName]]} { return hold }
  if {[$master getType] eq "BLOCK"} { return memory }
  if {[string match SDFH* [$master getName]]} {
    return [expr {$pin eq "SI" ? "scan" : "flop"}]
  }
  if {[string match DFF* [$master getName]] || [string match DHL* [$master getName]]} { return flop }
  return logic
}

set out [open $out_dir/hold_buffers.tsv w]
puts $out "buffer\tmaster\tarea\tdirect\treached"
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set direct {}
  set reached {}
  set queue [list $inst]
  set first 1
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [$load getInst] eq $current} continue
        if {[[$load getMTerm] getSigType] in {POWER GROUND}} continue
        set kind [load_kind $load]
        if {$first} { lappend direct $kind }
        if {$kind eq "hold"} {
          lappend queue [$load getInst]
        } else {
          lappend reached "$kind:[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        if {$first} { lappend direct port }
        lappend reached "port:[$bterm getName]"
      }
    }
    set first 0
  }
  puts $out "[$inst getName]\t[$master getName]\t[format %.4f $area]\t[join [lsort -unique $direct] ,]\t[join $reached ,]"
}
close $out

puts "hold breakdown: [llength $rows] endpoints written to $out_dir"
