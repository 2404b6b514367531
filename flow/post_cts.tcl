# Memories onto the register tree, then timing repair

source [file dirname [info script]]/route_report.tcl
source [file dirname [info script]]/memory_hold.tcl

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Register leaves
# A leaf buffer drives flop clock pins. Only leaves that trace back to the
# clock port without a clock gate can feed a memory.
proc ungated_leaf {net clock_net} {
  while {$net ne $clock_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach net [$block getNets] {
  if {$net eq $clock_net} continue
  set flops 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match {SDFH*} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops && $driver ne "" && [ungated_leaf $net $clock_net]} {
    lappend leaves $driver
  }
}
if {![llength $leaves]} {
  utl::error FLW 942 "no ungated register leaf found for the memories"
}

# Memory clock gates onto the register tree
# Each gate is fed from the net above the parent of the nearest leaf buffer,
# one level higher than that leaf. Fed beside the leaf, the memories were
# clocked 27 ps after the flops that write them (median at FF), on top of
# their own 50 ps of hold, and half of the hold buffers went to their inputs.
# Paths into the memories had over 100 ps of setup slack at SS.
proc memory_feed {leaf clock_net} {
  set net [[$leaf findITerm A] getNet]
  if {$net eq $clock_net} {
    return [list $net $leaf]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [$iterm getInst]
      return [list [[$parent findITerm A] getNet] $parent]
    }
  }
  return [list $net $leaf]
}

set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set count 0
foreach gate_name $::memory_clock_gates {
  set gate [$block findInst $gate_name]
  lassign [[$gate findITerm GCLK] getAvgXY] found x y
  set nearest ""
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  lassign [memory_feed $nearest $clock_net] feed_net parent
  [$gate findITerm CLK] connect $feed_net

  # A buffer beside the gate drives the memory pin. The delay lines' channel
  # has no rows, so their gates stand under them, and the single-drive gate
  # was 150 ps slow on the wire up to the pin.
  set gated_net [[$gate findITerm GCLK] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_memory_$count"]
  set net [odb::dbNet_create $block "clknet_memory_$count"]
  $net setSigType CLOCK
  foreach load [$gated_net getITerms] {
    if {[[[$load getInst] getMaster] getType] eq "BLOCK"} {
      $load connect $net
    }
  }
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [lindex [$gate getLocation] 0] [lindex [$gate getLocation] 1]
  $buffer setPlacementStatus PLACED
  utl::info FLW 943 "$gate_name fed beside [$parent getName] above [$nearest getName], [format %.1f [expr {$nearest_distance / double($dbu)}]] um away, on [$buffer getName]"
  incr count
}
global_connect
detailed_placement

# Constraints again
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack "Clock tree"

# Scan chains along the tree
source [file dirname [info script]]/scan_order.tcl
estimate_parasitics -placement
report_corner_slack "Scan chains ordered"

# Setup, then hold, at both corners
# The kit's delay cells are freed for the hold repair only, for the memory
# inputs with their 50 ps of hold. HB4xp67 gives 28 ps at FF where BUFx2
# gives 11, in 1.4 times the area. Freed during the setup repair as well,
# they changed its sizing and cost 9 ps of setup at sign-off. Later stages
# bar them again through DONT_USE.
repair_timing_helper -setup
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
set_memory_hold_margin
repair_timing_helper -hold
clear_memory_hold_margin
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_slack "Clock tree repaired"
report_clock_latency
write_def $::env(RESULTS_DIR)/4_cts.def
