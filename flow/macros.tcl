# Memory placement: the four adaptation memories along the north edge of the
# centre column and the four delay lines in the north-east corner, each as
# facing pairs with their pins towards a logic channel. The fakeram pins are
# all on the west side (M4), so MY turns them east.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# Find by master and instance path
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob -- "$master $name" {
    "fakeram_256x128 *u_capture*" { dict set memories capture $inst }
    "fakeram_256x128 *u_work_a*"  { dict set memories work_a $inst }
    "fakeram_256x128 *u_work_b*"  { dict set memories work_b $inst }
    "fakeram_256x64 *u_response*" { dict set memories response $inst }
    "fakeregfile_128x64 *" {
      if {![regexp {line\\?\[(\d+)\\?\]} $name -> index]} {
        utl::error FLW 901 "delay line $name has no index in its name"
      }
      dict set memories line$index $inst
    }
  }
}
foreach key {capture work_a work_b response} {
  if {![dict exists $memories $key]} {
    utl::error FLW 902 "no memory found for $key"
  }
}

proc place_memory {inst left orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
  # x snaps to the 4 nm grid of the database. y snaps down to the 48 nm M4
  # track pitch, because the memories' M4 pins are on tracks only from such
  # an origin; 36 nm off, the router found no access point on 1,281 pins.
  # The floor allows for rounding, where the origin falls on a track.
  set x [expr {round($left * $dbu / 4.0) * 4.0 / $dbu}]
  set y [expr {floor(($top - $height) * $dbu / 48.0 + 1e-6) * 48.0 / $dbu}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return [expr {$x + $width}]
}

# Delay lines, from the east edge inwards
set channel_lines 15.0
set line_width 8.36
set lines [lsort -dictionary [lsearch -all -inline [dict keys $memories] line*]]
set right $core_right
set pair_side R0
foreach key [lreverse $lines] {
  set left [expr {$right - $line_width}]
  place_memory [dict get $memories $key] $left $pair_side
  if {$pair_side eq "R0"} {
    set right [expr {$left - $channel_lines}]
    set pair_side MY
  } else {
    set right $left
    set pair_side R0
  }
}
set lines_left [expr {$right + ($pair_side eq "R0" ? 0.0 : $channel_lines)}]

# Adaptation memories, back to back with the delay lines
# The transform engine reads one working memory and writes the other at every
# butterfly, so the two face one channel. Facing different channels, their
# 128-bit read buses crossed both macros on M6, the only horizontal layer over
# a memory, and overflowed it at the channel's mouth. The capture memory faces
# the response memory across the other channel.
set channel_adapt 20.0
set ram_width 16.72
set left [expr {$lines_left - $ram_width}]
place_memory [dict get $memories work_b] $left R0
set left [expr {$left - $channel_adapt - $ram_width}]
place_memory [dict get $memories work_a] $left MY
set left [expr {$left - $ram_width}]
place_memory [dict get $memories response] $left R0
set left [expr {$left - $channel_adapt - $ram_width}]
place_memory [dict get $memories capture] $left MY
puts "Centre column from [format %.2f [expr {$left - $core_x}]] um, delay lines from [format %.2f [expr {$lines_left - $core_x}]] um"
