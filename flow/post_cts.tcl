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

# A clock buffer for each memory clock pin
# Each pin gets a buffer of its own beside it. Hanging the pins on a leaf net
# itself overloaded that leaf and slowed its edges. The delay lines have no
# rows in their channel, so their buffers stand under them, and a buffer each
# keeps the long wire up to the pins light.
#
# The buffer is fed from the net above the parent of the nearest leaf buffer,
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
foreach pin $::memory_clock_pins {
  lassign $pin inst_name pin_name
  set memory [$block findInst $inst_name]
  set iterm [$memory findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_memory_$count"]
  set net [odb::dbNet_create $block "clknet_memory_$count"]
  lassign [memory_feed $nearest $clock_net] feed_net parent
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  set box [$memory getBBox]
  set side [expr {[$memory getOrient] eq "R0" ? [$box xMin] - 5 * $dbu / 2 : [$box xMax] + 5 * $dbu / 2}]
  set row_found 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$side >= [$row_box xMin] && $side < [$row_box xMax] && $y >= [$row_box yMin] && $y < [$row_box yMax]} {
      set row_found 1
    }
  }
  if {!$row_found} {
    set y [expr {[$box yMin] - 2 * $dbu}]
  }
  $buffer setLocation $side $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 943 "$inst_name/$pin_name on [$buffer getName], fed beside [$parent getName] above [$nearest getName], [format %.1f [expr {$nearest_distance / double($dbu)}]] um away"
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
