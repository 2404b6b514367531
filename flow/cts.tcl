# Clock tree setup

# Trunk wires are estimated on M5, where they will be routed
set_wire_rc -clock -layer M5

# Memory clock gates off the clock net
# Each memory clock pin is driven by a clock gate of its own. The tree builder
# would balance those gates with the flops, so the memories would be clocked
# a gate delay after the flops that write them. The gates come off here, are
# placed beside their pins, and post_cts.tcl hangs them on the register tree
# one level higher.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set dbu [$block getDbUnitsPerMicron]
set ::memory_clock_gates {}
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![string match {ICG*} [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set memory_pin ""
  foreach load [$gated_net getITerms] {
    if {[[[$load getInst] getMaster] getType] eq "BLOCK"} {
      set memory_pin $load
    }
  }
  if {$memory_pin eq ""} continue
  lappend ::memory_clock_gates [$gate getName]
  $iterm disconnect

  # Beside the pin, in the row at its height, or under the memory where the
  # channel has no rows
  set memory [$memory_pin getInst]
  lassign [$memory_pin getAvgXY] found x y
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
  $gate setLocation $side $y
  $gate setPlacementStatus PLACED
}
utl::info FLW 940 "[llength $::memory_clock_gates] memory clock gates taken off the tree"

# One gate for each memory clock pin
set memory_clock_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      incr memory_clock_pins
    }
  }
}
if {[llength $::memory_clock_gates] != $memory_clock_pins} {
  utl::error FLW 941 "expected $memory_clock_pins memory clock gates, found [llength $::memory_clock_gates]"
}
detailed_placement
