# Metal-only ECO on the routed layout: spare cells take the plan's logic

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/route_report.tcl
source [file dirname [info script]]/route_pin_vias.tcl
source $::env(SPARE_EDITS)

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Layout as it stands
proc layout_state {} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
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

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "instance $name of the edits is not in the layout"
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

# Spares and tie nets are dont_touch, so each pin is moved with both released
# and the old net's flag put back.
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 991 "[$inst getName] has no pin $pin"
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
}

lassign [layout_state] insts_before nets_before
global_route -start_incremental

# New nets and the reconnections
foreach name $spare_nets {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 992 "net $name already exists"
  }
  odb::dbNet_create $block $name
}
foreach edit $spare_connections {
  lassign $edit inst_name pin net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 993 "net $net_name of the edits is not in the layout"
  }
  move_pin [find_inst $inst_name] $pin $net
}

# Scan enable of the used flops, from the nearest chained flop
set new_flops [lmap entry $spare_flops {find_inst [lindex $entry 0]}]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}
proc nearest_flops {point flops} {
  lsort -command [list apply {{point a b} {
    expr {[distance [center $a] $point] - [distance [center $b] $point]}
  }} $point] $flops
}
foreach inst $new_flops {
  set nearest [lindex [nearest_flops [center $inst] $scan_flops] 0]
  move_pin $inst SE [[$nearest findITerm SE] getNet]
}

# Chains: each flop's chain, from each scan input through buffers and
# inverter pairs
proc chain_walk {bterm} {
  set flops {}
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
          utl::error FLW 994 "chain of [$bterm getName] loops at [$inst getName]"
        }
        dict set seen [$inst getName] 1
        lappend flops $inst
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
  return $flops
}
proc chains {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      dict set found $chain [chain_walk $bterm]
    }
  }
  return $found
}
set chain_of {}
dict for {chain flops} [chains] {
  foreach flop $flops {
    dict set chain_of [$flop getName] $chain
  }
}

# Each used flop joins a chain right behind the nearest flop whose scan
# output goes straight to the next flop and whose clock arrives no earlier
# than its own at FF, so that the link holds. The spares hang at the ends of
# the tree. Links from the nearest flops, up to 34 ps earlier, missed hold by
# up to 8 ps, and so did short links from flops 8 to 10 ps earlier, since the
# derates count the skew about twice. Where no flop within 80 um is that
# late, the latest one is taken. Clock arrivals come from the start's routed parasitics, since
# the clock nets do not change. A chain takes a second flop only where no
# other chain has such a flop near.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(START_SPEF)
}
# The earliest arrival over the corners, which is the fast corner's
proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
}
proc scan_next {flop} {
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}
set taken {}
foreach inst $new_flops {
  set here [center $inst]
  set own [clock_arrival $inst]
  set anchor ""
  foreach pass {free any} {
    set nearest_late ""
    set latest ""
    foreach flop [nearest_flops $here $scan_flops] {
      if {[distance [center $flop] $here] > 80000} break
      set chain [dict get $chain_of [$flop getName]]
      if {$pass eq "free" && [dict exists $taken $chain]} continue
      if {[scan_next $flop] eq ""} continue
      set arrival [clock_arrival $flop]
      if {$arrival >= $own} {
        set nearest_late $flop
        break
      }
      if {$latest eq "" || $arrival > [clock_arrival $latest]} {
        set latest $flop
      }
    }
    set anchor [expr {$nearest_late ne "" ? $nearest_late : $latest}]
    if {$anchor ne ""} break
  }
  if {$anchor eq ""} {
    utl::error FLW 995 "no flop within 80 um of [$inst getName] feeds a scan input directly"
  }
  set chain [dict get $chain_of [$anchor getName]]
  set next [scan_next $anchor]
  dict incr taken $chain
  move_pin $inst SI [[$anchor findITerm QN] getNet]
  move_pin [$next getInst] SI [[$inst findITerm QN] getNet]
  utl::info FLW 996 "[$inst getName] joins chain $chain behind [$anchor getName],\
    [format %.1f [expr {[distance [center $inst] [center $anchor]] / 1000.0}]] um away, its clock\
    [format %.1f [expr {$own - [clock_arrival $anchor]}]] ps later at FF"
}
dict for {chain flops} [chains] {
  utl::info FLW 980 "Chain $chain: [llength $flops] flops"
}

# Nothing may move, and no cell may come or go
lassign [layout_state] insts_after nets_after
if {[dict size $insts_after] != [dict size $insts_before]} {
  utl::error FLW 997 "the layout has [dict size $insts_after] cells, the start [dict size $insts_before]"
}
dict for {name state} $insts_before {
  if {![dict exists $insts_after $name] || [dict get $insts_after $name] ne $state} {
    utl::error FLW 998 "$name moved or changed"
  }
}

# Wires of every net whose pins changed are routed again
set rerouted {}
dict for {name pins} $nets_after {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
foreach name [lsort $rerouted] {
  utl::info FLW 989 "routed again: $name"
}
global_route -end_incremental -verbose
block_memory_pin_vias
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
clear_memory_pin_vias
utl::info FLW 999 "Metal-only ECO: [llength $new_flops] spare flops and\
  [expr {[llength $spare_nets] - [llength $new_flops]}] spare gates used, no cell added, removed or moved;\
  [llength $rerouted] nets are routed again"

global_connect
write_db $results/6_1_fill.odb
write_def $results/6_1_fill.def
read_routed_parasitics $results/6_1_fill.def $results/5_eco_after.spef
report_corner_slack "After the metal-only ECO"
# New paths: into the used flops, out of them, and through the merge to the
# output register, at each corner. A hold below the ECO's margin stops the
# stage, since only spares could repair it.
set flop_inputs [get_pins [concat {*}[lmap inst $new_flops {list [$inst getName]/D [$inst getName]/SI}]]]
set flop_clocks [get_pins [lmap inst $new_flops {list [$inst getName]/CLK}]]
set merge [get_nets eco_applied_merge]
set margin $::env(ECO_HOLD_MARGIN)
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    report_checks -corner $corner -path_delay $side -to $flop_inputs -format end -group_path_count 20
    report_checks -corner $corner -path_delay $side -from $flop_clocks -format end -group_path_count 20
    report_checks -corner $corner -path_delay $side -through $merge -format end
  }
  foreach {kind pins} [list to $flop_inputs from $flop_clocks through $merge] {
    set path [lindex [find_timing_paths -corner $corner -path_delay min -$kind $pins -sort_by_slack] 0]
    set slack [get_property $path slack]
    utl::info FLW 988 "worst hold of the new paths $kind the used spares at [string toupper $corner]: [format %.1f $slack] ps"
    if {$slack < $margin} {
      utl::error FLW 987 "a new path holds [format %.1f $slack] ps at $corner, under the margin of $margin ps"
    }
  }
}

# Lengths of the changed nets, by half-perimeter of their pins
foreach name [lsort $rerouted] {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} continue
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  utl::info FLW 986 "net $name: [llength $xs] pins, [format %.1f $length] um"
}
