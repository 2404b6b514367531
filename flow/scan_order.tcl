# Scan chains ordered along the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set order_corner [lindex $::env(CORNERS) end]

# Chains as stitched
# A scan input is traced back through the buffers and inverter pairs that
# repair may have put on the stretch, to the flop or scan port before it.
proc stretch_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return "flop [$inst getName]"
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Spare flops stand outside the chains, with SI and SE tied low.
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[string match TIE* [[[$load getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set next {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[tied [$inst findITerm SE]]} continue
  incr flop_count
  set source [stretch_source [[$inst findITerm SI] getNet]]
  if {$source eq ""} {
    utl::error FLW 944 "scan input of [$inst getName] comes from no flop or scan port"
  }
  dict set next $source $inst
}

# The chain's tail is the pin that the new last flop will drive: the first
# pin on the way from the last flop's QN to scan_out after which the way
# carries nothing else. Repair may hang the last flop's functional loads on a
# buffer of that way, and moving that buffer's input would hand them to
# another flop.
proc chain_tail {bterm} {
  set net [$bterm getNet]
  set tail $bterm
  set exclusive 1
  while {1} {
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {$loads > 1} {
      set exclusive 0
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list $inst $tail]
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    if {$exclusive} {
      set tail [$inst findITerm A]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set chain_flops {}
set chain_tails {}
set ordered_count 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops {}
  set key "port scan_in\[$chain\]"
  while {[dict exists $next $key]} {
    set inst [dict get $next $key]
    lappend flops $inst
    set key "flop [$inst getName]"
    if {[llength $flops] > $flop_count} {
      utl::error FLW 944 "scan chain $chain loops at [$inst getName]"
    }
  }
  set tail [chain_tail [$block findBTerm "scan_out\[$chain\]"]]
  if {[llength $flops] < 2 || [lindex $tail 0] ne [lindex $flops end]} {
    utl::error FLW 944 "scan chain $chain doesn't reach scan_out\[$chain\] as stitched"
  }
  lappend chain_flops $flops
  lappend chain_tails [lindex $tail 1]
  incr ordered_count [llength $flops]
}
if {$ordered_count != $flop_count} {
  utl::error FLW 944 "the scan chains hold $ordered_count of $flop_count scan flops"
}

# Clock arrival and leaf of each flop
proc flop_clock {inst corner} {
  set iterm [$inst findITerm CLK]
  set leaf ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set leaf [[$other getInst] getName]
    }
  }
  set pin [get_pins "[$inst getName]/CLK"]
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 945 "no clock arrival at [$inst getName]/CLK"
  }
  return [list $leaf [expr {($early + $late) / 2.0}]]
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest neighbour from a given point, within a leaf
proc walk {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
      lassign [location $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    lassign [location $flop] x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Buffers left without loads once a stretch moves
# They are collected here and removed at the end through the timer's own
# network commands, so that the timer sees them go.
proc unloaded_buffers {net} {
  set found {}
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[lsearch -exact $::scan_order_leaving [$iterm getInst]] < 0} {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]
        || [lsearch -exact $::scan_order_leaving $driver] >= 0} {
      break
    }
    lappend found $driver
    lappend ::scan_order_leaving $driver
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

# New order of each chain
# A chain keeps its flops and ports. Its flops go leaf by leaf, the
# latest-clocked leaf first and by nearest neighbour within a leaf, so that a
# stretch stays on one leaf or runs from a later-clocked flop to an earlier
# one. The stitch by location came before the tree and could not see leaves.
set unloaded {}
set ::scan_order_leaving {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $chain_flops $chain]

  set leaves {}
  foreach flop $flops {
    lassign [flop_clock $flop $order_corner] leaf arrival
    dict lappend leaves $leaf [list $flop $arrival]
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 1]}]
    }
    lappend ranked [list $leaf [expr {$sum / [llength $members]}]]
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]

  lassign [location [lindex $flops 0]] x y
  set order {}
  set arrival_of {}
  foreach item $ranked {
    lassign $item leaf arrival
    set members [lmap member [dict get $leaves $leaf] {lindex $member 0}]
    foreach member [dict get $leaves $leaf] {
      dict set arrival_of [[lindex $member 0] getName] [list $leaf [lindex $member 1]]
    }
    set walked [walk $members $x $y]
    lappend order {*}$walked
    lassign [location [lindex $walked end]] x y
  }

  # Stitch again: scan_in, each flop's QN to the next SI, the last to scan_out
  set old_nets {}
  set net [[[lindex $flops 0] findITerm SI] getNet]
  set wire 0
  set previous ""
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $net} {
      lappend old_nets [$si getNet]
      $si disconnect
      $si connect $net
    }
    if {$previous ne ""} {
      lassign [location $previous] px py
      lassign [location $flop] fx fy
      incr wire [expr {abs($fx - $px) + abs($fy - $py)}]
    }
    set net [[$flop findITerm QN] getNet]
    set previous $flop
  }
  set stitched_wire 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    lassign [location [lindex $flops [expr {$index - 1}]]] px py
    lassign [location [lindex $flops $index]] fx fy
    incr stitched_wire [expr {abs($fx - $px) + abs($fy - $py)}]
  }
  set tail [lindex $chain_tails $chain]
  if {[$tail getNet] ne $net} {
    lappend old_nets [$tail getNet]
    $tail disconnect
    $tail connect $net
  }
  foreach old $old_nets {
    lappend unloaded {*}[unloaded_buffers $old]
  }

  # Stretch report
  set shared 0
  set later 0
  set worst ""
  for {set index 1} {$index < [llength $order]} {incr index} {
    lassign [dict get $arrival_of [[lindex $order [expr {$index - 1}]] getName]] launch_leaf launch
    lassign [dict get $arrival_of [[lindex $order $index] getName]] capture_leaf capture
    if {$launch_leaf eq $capture_leaf} {
      incr shared
    } elseif {$capture <= $launch} {
      incr later
    }
    set step [expr {$capture - $launch}]
    if {$worst eq "" || $step > $worst} {
      set worst $step
    }
  }
  utl::info FLW 946 [format "Scan chain %d ordered: %d flops on %d leaves, %d stretches on one leaf, %d later to earlier, capture at most %.1f ps after launch at %s, %.0f um between flops (%.0f as stitched)" \
    $chain [llength $order] [llength $ranked] $shared $later $worst [string toupper $order_corner] [expr {$wire / double($dbu)}] [expr {$stitched_wire / double($dbu)}]]
}
foreach inst $unloaded {
  set output [[$inst findITerm Y] getNet]
  delete_instance [get_cells [$inst getName]]
  delete_net [get_nets [$output getName]]
}
if {[llength $unloaded]} {
  utl::info FLW 947 "[llength $unloaded] buffers left without loads by the new stretches removed"
}
