# Unit regions off, then spare cells

source [file dirname [info script]]/band_release.tcl

# Spare cells
# Clusters stand on a grid of SPARE_COLUMNS by SPARE_ROWS over the core, so
# that a later metal-only change finds every kind of gate within reach of any
# unit. Inputs are tied low through the cluster's tie cells, one for every six
# spares, and outputs stay open. The gates and their tie nets are dont_touch, so repair leaves them
# alone. The flops are left free, because the tree builder stops on a
# dont_touch sink; they are clocked from clk, so the tree reaches them, and
# with D, SI and SE low they hold 0 after the first edge in either mode.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set clock_net [[$block findBTerm clk] getNet]

set cluster_cells {
  INVx2_ASAP7_75t_L 3 BUFx4_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2
  AOI21x1_ASAP7_75t_L 2 OAI21x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 2 XOR2x1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# Keep-outs: the memories with their halos
set halo_x [expr {round($::env(SPARE_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(SPARE_HALO_Y) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

# A point is free where a row runs and no keep-out covers it. The channels
# between the delay lines are narrower than a row piece, so they have none.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
}
proc blocked {x y} {
  upvar keepouts keepouts row_pieces row_pieces row_height row_height core core
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      return 1
    }
  }
  set index [expr {($y - [$core yMin]) / $row_height}]
  if {[dict exists $row_pieces $index]} {
    foreach piece [dict get $row_pieces $index] {
      lassign $piece left right
      if {$x >= $left && $x < $right} {
        return 0
      }
    }
  }
  return 1
}
proc free_point {x y} {
  upvar keepouts keepouts row_pieces row_pieces row_height row_height core core dbu dbu
  set margin [expr {4 * $dbu}]
  set open [list [list 0 $x $y]]
  set seen {}
  while {[llength $open]} {
    set open [lsort -integer -index 0 $open]
    set open [lassign $open point]
    lassign $point - px py
    if {[dict exists $seen "$px $py"]} continue
    dict set seen "$px $py" 1
    if {![blocked $px $py]} {
      return [list $px $py]
    }
    # Out of a keep-out past its edges, or across rowless ground in steps
    set steps {}
    foreach box $keepouts {
      lassign $box left bottom right top
      if {$px >= $left && $px < $right && $py >= $bottom && $py < $top} {
        lappend steps [expr {$left - $margin}] $py [expr {$right + $margin}] $py $px [expr {$bottom - $margin}] $px [expr {$top + $margin}]
      }
    }
    if {$steps eq ""} {
      set steps [list [expr {$px - $margin}] $py [expr {$px + $margin}] $py $px [expr {$py - $margin}] $px [expr {$py + $margin}]]
    }
    foreach {nx ny} $steps {
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$distance < 60 * $dbu && ![dict exists $seen "$nx $ny"]} {
        lappend open [list $distance $nx $ny]
      }
    }
  }
  utl::error FLW 971 "no free rows near the spare cluster at $x $y"
}

set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($rows)}]
set spares 0
set tie_nets {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]

    # A centre over a memory or a channel without rows moves to the nearest
    # free rows, a channel beside it or the band under it.
    lassign [free_point $x $y] x y

    set prefix "spare_${column}_${row}"
    set offset 0
    foreach {master_name count} $cluster_cells {
      set master [$db findMaster $master_name]
      regexp {^([A-Z0-9]+)x} $master_name -> kind
      for {set index 0} {$index < $count} {incr index} {
        if {$offset % 6 == 0} {
          set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_[expr {$offset / 6}]]
          set low [odb::dbNet_create $block ${prefix}_low_[expr {$offset / 6}]]
          [$tie findITerm L] connect $low
          $tie setLocation [expr {$x - 2 * $dbu}] [expr {$y + ($offset / 6 - 1) * round(0.27 * $dbu)}]
          $tie setPlacementStatus PLACED
          $tie setDoNotTouch 1
          lappend tie_nets $low
        }
        set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $kind]_$index]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
          set pin [$mterm getName]
          [$inst findITerm $pin] connect [expr {$pin eq "CLK" ? $clock_net : $low}]
        }
        set cell_x [expr {$x + ($offset % 4) * 2 * $dbu}]
        set cell_y [expr {$y + ($offset / 4 % 2 ? 1 : -1) * ($offset / 8 + 1) * round(0.27 * $dbu)}]
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus PLACED
        if {$kind ne "SDFH"} {
          $inst setDoNotTouch 1
        }
        incr offset
        incr spares
      }
    }
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
global_connect
utl::info FLW 970 "Spare cells: $spares in [expr {$columns * $rows}] clusters of $offset, with a tie cell for every six"
