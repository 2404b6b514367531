# Via blockages at the memory pins
# The memory pins sit on M4 right at the macro edge, between supply bars that
# begin 48 nm inside it. A V4 via dropped onto such a pin leaves its M4
# enclosure too close to the bar ends, and the router cannot clear the
# spacing faults that follow. A V4 blockage over the pin column makes the
# router reach every pin along M4 from outside. The blockages come off again
# once the nets are routed.

proc block_memory_pin_vias {} {
  set block [ord::get_db_block]
  set cut [[ord::get_db_tech] findLayer V4]
  set depth [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      odb::dbObstruction_create $block $cut [$box xMin] [$box yMin] [expr {[$box xMin] + $depth}] [$box yMax]
    } else {
      odb::dbObstruction_create $block $cut [expr {[$box xMax] - $depth}] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

proc clear_memory_pin_vias {} {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "V4"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}
