# Functional ECO on the routed layout: the edits from scripts/eco_cones.py

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/route_report.tcl
source [file dirname [info script]]/route_pin_vias.tcl
source $::env(ECO_EDITS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)

# Layout as it stands
proc layout_state {} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return [list $insts $nets]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 970 "net $name of the edits is not in the layout"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 971 "instance $name of the edits is not in the layout"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc sequential {inst} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

remove_fillers
lassign [layout_state] insts_before nets_before
global_route -start_incremental

# New nets and logic
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 972 "net $name already exists"
  }
  odb::dbNet_create $block $name
}
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 973 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach pin $pins {
    lassign $pin pin_name net_name
    if {$net_name eq ""} continue
    [$inst findITerm $pin_name] connect [find_net $net_name]
  }
  lappend new_insts $inst
}

# Changed registers take their new next state
set swept_nets {}
foreach change $eco_changed {
  lassign $change name net_name
  set iterm [[find_inst $name] findITerm D]
  lappend swept_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net_name]
}

# Added registers, as scan flops of the synthesized drive and flavour
set new_flops {}
foreach register $eco_registers {
  lassign $register name master_name gate data output
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive flavour]} {
    utl::error FLW 974 "register $name is a $master_name, which has no scan twin"
  }
  # The database keeps the escapes of a bus bit in a register's name, as the
  # netlist reader left them in the names of the registers already there.
  regsub -all {([][])} $name {\\\1} escaped
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $escaped]
  [$inst findITerm D] connect [find_net $data]
  if {$output eq ""} {
    utl::error FLW 975 "register $name drives nothing"
  }
  [$inst findITerm QN] connect [find_net $output]
  lappend new_insts $inst
  lappend new_flops [list $inst $gate]
}

# Dead logic
# Cells of the old next state that now drive nothing go, down to the first
# cell that still has another load.
set removed {}
while {[llength $swept_nets]} {
  set net [lindex $swept_nets 0]
  set swept_nets [lrange $swept_nets 1 end]
  if {[llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "" || [sequential $driver] || [[$driver getMaster] getType] ne "CORE"} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend swept_nets [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

# Clock leaves of a domain
# A leaf is a clock net below the domain's gate that reaches flop clock pins.
proc clock_leaves {gate_name} {
  set gate [find_inst $gate_name]
  set pending [list [[$gate findITerm GCLK] getNet]]
  set leaves {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$flops} {
      set driver [$net getFirstOutput]
      lappend leaves [list $net [center [$driver getInst]]]
    }
  }
  if {![llength $leaves]} {
    utl::error FLW 977 "no clock leaf below $gate_name"
  }
  return $leaves
}

proc nearest_leaf {leaves point} {
  set best ""
  foreach leaf $leaves {
    lassign $leaf net place
    if {$best eq "" || [distance $place $point] < $best_distance} {
      set best $leaf
      set best_distance [distance $place $point]
    }
  }
  return $best
}

# Places of the new cells
# Each cell goes to the centre of the cells it connects to, leaving out clock
# and scan pins, and cells that connect only to new cells follow in later
# rounds. An added flop then moves beside the nearest clock leaf of its
# domain, so that its clock wire stays as short as its neighbours', and the
# logic is placed again around the flops.
proc spread {insts place fixed} {
  for {set round 0} {$round < 8} {incr round} {
    foreach inst $insts {
      if {[dict exists $fixed [$inst getName]]} continue
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          if {[dict exists $place [$neighbour getName]]} {
            lappend points [dict get $place [$neighbour getName]]
          } elseif {[lsearch -exact $insts $neighbour] < 0} {
            lappend points [center $neighbour]
          }
        }
      }
      if {![llength $points]} continue
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set place [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
  return $place
}

set place [spread $new_insts {} {}]
set fixed {}
set leaves_of {}
foreach entry $new_flops {
  lassign $entry inst gate
  if {![dict exists $leaves_of $gate]} {
    dict set leaves_of $gate [clock_leaves $gate]
  }
  set name [$inst getName]
  if {![dict exists $place $name]} {
    utl::error FLW 976 "no place found for $name"
  }
  lassign [nearest_leaf [dict get $leaves_of $gate] [dict get $place $name]] net point
  dict set place $name $point
  dict set fixed $name 1
}
set place [spread $new_insts $place $fixed]
foreach inst $new_insts {
  if {![dict exists $place [$inst getName]]} {
    utl::error FLW 976 "no place found for [$inst getName]"
  }
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Clock, scan enable and chains of the added flops
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_insts $inst] < 0} {
    lappend scan_flops $inst
  }
}

foreach entry $new_flops {
  lassign $entry inst gate
  set here [center $inst]
  lassign [nearest_leaf [dict get $leaves_of $gate] $here] best point
  [$inst findITerm CLK] connect $best

  set nearest ""
  foreach flop $scan_flops {
    set gap [distance [center $flop] $here]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $flop
      set nearest_gap $gap
    }
  }
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
}

# The added flops of each domain join the chain after the nearest chained
# flop, in order of distance from it. The chain runs from a flop's output to
# the next scan input through any buffers and inverter pairs that repair
# added, and that scan input takes the last added flop's output instead.
proc scan_successors {flop} {
  set pending [list [[$flop findITerm QN] getNet]]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set domains {}
foreach entry $new_flops {
  lassign $entry inst gate
  dict lappend domains $gate $inst
}
dict for {gate members} $domains {
  set here [center [lindex $members 0]]
  set anchor ""
  foreach flop [lsort -command [list apply {{point a b} {
    expr {[distance [center $a] $point] - [distance [center $b] $point]}
  }} $here] $scan_flops] {
    if {[llength [scan_successors $flop]] == 1} {
      set anchor $flop
      break
    }
  }
  set successor [scan_successors $anchor]
  set chain_net [$successor getNet]
  $successor disconnect
  set ordered [lsort -command [list apply {{point a b} {
    expr {[distance [center $a] $point] - [distance [center $b] $point]}
  }} [center $anchor]] $members]
  foreach inst $ordered {
    [$inst findITerm SI] connect $chain_net
    set chain_net [[$inst findITerm QN] getNet]
  }
  $successor connect $chain_net
  utl::info FLW 978 "[llength $ordered] flops of $gate join the chain after [$anchor getName]"
}

# Chain lengths, from each scan input to its scan output
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set count 0
  set pending [list [$bterm getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        if {[dict exists $seen [$inst getName]]} {
          utl::error FLW 979 "chain $chain loops at [$inst getName]"
        }
        dict set seen [$inst getName] 1
        incr count
        lappend pending [[$inst findITerm QN] getNet]
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  utl::info FLW 980 "Chain $chain: $count flops"
}

# Legal places for the new cells only
proc place_new_cells {insts_before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $insts_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Nothing of the start may move or change but the cells that the edits remove
proc check_start {insts_before removed} {
  lassign [layout_state] insts_after nets_after
  set moved 0
  dict for {name state} $insts_before {
    if {[lsearch -exact $removed $name] >= 0} continue
    if {![dict exists $insts_after $name] || [dict get $insts_after $name] ne $state} {
      utl::warn FLW 981 "$name moved or changed"
      incr moved
    }
  }
  if {$moved} {
    utl::error FLW 982 "$moved cells of the start moved or changed"
  }
  return $nets_after
}

# Wires of every net whose pins changed are routed again
proc reroute_changed {nets_before nets_after} {
  set block [ord::get_db_block]
  set rerouted {}
  dict for {name pins} $nets_after {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
  # A route that ends with overflow stops here, since congestion is not
  # allowed; the report prints the final usage of each layer.
  global_route -end_incremental -verbose
  block_memory_pin_vias
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  clear_memory_pin_vias
  return $rerouted
}

place_new_cells $insts_before
set nets_placed [check_start $insts_before $removed]
set rerouted [reroute_changed $nets_before $nets_placed]

# Routed timing of the edits
write_def $results/5_eco_routed.def
read_routed_parasitics $results/5_eco_routed.def $results/5_eco_routed.spef
report_corner_slack "Functional ECO routed"
report_checks -path_delay min -group_path_count 5 -format end
set hold_margin $::env(ECO_HOLD_MARGIN)
set missed 0
foreach corner $::env(CORNERS) {
  if {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12 < $hold_margin} {
    set missed 1
  }
}

# Hold buffers for the new paths that miss, in a second incremental round
set hold_buffers {}
if {$missed} {
  lassign [layout_state] insts_routed nets_routed
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -verbose
  foreach inst [$block getInsts] {
    if {![dict exists $insts_routed [$inst getName]]} {
      lappend hold_buffers $inst
      lappend new_insts $inst
    }
  }
  place_new_cells $insts_routed
  set nets_after [check_start $insts_before $removed]
  lappend rerouted {*}[reroute_changed $nets_routed $nets_after]
}

set added_area 0.0
foreach inst $new_insts {
  set master [$inst getMaster]
  set added_area [expr {$added_area + [$master getWidth] * [$master getHeight] / double($dbu) ** 2}]
}
utl::info FLW 983 "ECO adds [llength $new_insts] cells ([llength $new_flops] flops, [llength $hold_buffers] hold buffers,\
  [format %.1f $added_area] um2), removes [llength $removed]; [llength [lsort -unique $rerouted]] nets are routed again"
foreach name $removed {
  utl::info FLW 984 "removed $name"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $results/6_1_fill.odb
write_def $results/6_1_fill.def

read_routed_parasitics $results/6_1_fill.def $results/5_eco_after.spef
report_corner_slack "After the functional ECO"
