# Scan stitching by location
# A first global placement gives the flops their places. The die is cut into
# one stripe per chain, with equal flop counts, and each chain runs up the west
# half of its stripe and down the east half, from scan_in to scan_out on the
# south edge. SDFH has only QN, so each chain inverts at every flop.

global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < 2 * $chains} {
  utl::error FLW 920 "only $total scan flops for $chains chains"
}

set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set row_height [expr {round(5.4 * $dbu)}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]

  # Up the west half and down the east half, in bands of 5.4 um that alternate direction
  set order {}
  foreach part [list [lrange $stripe 0 [expr {$half - 1}]] [lrange $stripe $half end]] direction {up down} {
    set banded {}
    foreach flop $part {
      lassign $flop inst x y
      set band [expr {$y / $row_height}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend banded [list $inst $band $along]
    }
    set banded [lsort -integer -index 2 $banded]
    set banded [lsort -integer -index 1 [expr {$direction eq "up" ? "-increasing" : "-decreasing"}] $banded]
    foreach flop $banded {
      lappend order [lindex $flop 0]
    }
  }

  # scan_in to the first flop, through a port buffer
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set net_in [$port_in getNet]
  set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect $net_in
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $net
  lassign [[lindex $order 0] getLocation] x y
  $in_buffer setLocation $x $y
  $in_buffer setPlacementStatus PLACED

  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # Last flop to scan_out, through a port buffer; the RTL's tie-off goes
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port_out getNet]
  $port_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $net
  set out_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$out_buffer findITerm Y] connect $out_net
  $port_out connect $out_net
  lassign [[lindex $order end] getLocation] x y
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED

  # A block whose pins are not frozen moves each chain's scan pins under its
  # first and last flop, so that no port net runs along the edge.
  if {[info exists ::env(SCAN_PINS_AT_CHAINS)] && $::env(SCAN_PINS_AT_CHAINS)} {
    foreach port [list $port_in $port_out] inst [list [lindex $order 0] [lindex $order end]] {
      set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
      place_pin -pin_name [$port getName] -layer M5 -location [list $x 0.0] -force_to_die_boundary
    }
  }

  utl::info FLW 921 "Chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
global_connect
