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
# Each pin gets a buffer of its own beside it, fed from the net above the
# nearest leaf buffer, so that it sits at leaf depth. Hanging the pins on a
# leaf net itself overloaded that leaf and slowed its edges. The delay lines
# have no rows in their channel, so their buffers stand under them, and a
# buffer each keeps the long wire up to the pins light.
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
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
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
  utl::info FLW 943 "$inst_name/$pin_name on [$buffer getName], fed beside [$nearest getName] [format %.1f [expr {$nearest_distance / double($dbu)}]] um away"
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

# Setup and hold at both corners
set_memory_hold_margin
repair_timing_helper
clear_memory_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_slack "Clock tree repaired"
report_clock_latency
write_def $::env(RESULTS_DIR)/4_cts.def
