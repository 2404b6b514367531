# ECO on the routed layout for the last setup and hold misses

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/route_report.tcl
source [file dirname [info script]]/route_pin_vias.tcl

set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Layout as it stands
# Instances by master and place, nets by their pins, to find what the repair
# touches.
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

# Routed timing
# The database and DEF are written before extraction, which can drop the
# router's patches.
write_db $results/5_4_eco_before.odb
write_def $results/5_4_eco_before.def
read_routed_parasitics $results/5_4_eco_before.def $results/5_4_eco_before.spef
report_corner_slack "Routed"

# Hold margin, in ps
# Hold paths from the data and scan inputs count from the port budgets, whose
# reference latency a top takes through its clock spine with no CRPR against
# the capture. Their registers keep a larger hold uncertainty here, so that
# those paths keep the routed margin of release 1.0.
set hold_margin $::env(ECO_HOLD_MARGIN)
set port_captures {}
foreach path [find_timing_paths -from [get_ports {in_* err_* scan_in*}] -path_delay min \
                -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  if {[get_cells -quiet -of_objects $endpoint] ne ""} {
    lappend port_captures {*}[get_pins -of_objects [get_cells -of_objects $endpoint] -filter "is_clock"]
  }
}
set_clock_uncertainty -hold $::env(PORT_HOLD_UNCERTAINTY) $port_captures
set missed 0
foreach corner $::env(CORNERS) {
  if {[sta::worst_slack_scene [sta::find_scene $corner] max] < 0} {
    set missed 1
  }
  if {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12 < $hold_margin} {
    set missed 1
  }
}

if {!$missed} {
  unset_clock_uncertainty -hold $port_captures
  utl::info FLW 950 "Setup is met and hold has its margin at every corner; no ECO"
  file copy -force $results/5_4_eco_before.odb $results/5_route.odb
  file copy -force $results/5_4_eco_before.def $results/5_route.def
} else {
  remove_fillers
  lassign [layout_state] insts_before nets_before
  global_route -start_incremental

  # Only the ends under the margin get cells. By default the repair also pads
  # ends that already meet it, which took 1,351 buffers for two such ends.
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $hold_margin -hold_missed_only -verbose
  unset_clock_uncertainty -hold $port_captures

  # Only new and changed cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $insts_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of every net whose pins changed or moved are routed again
  lassign [layout_state] insts_after nets_after
  set changed {}
  dict for {name state} $insts_after {
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
      dict set changed $name 1
    }
  }
  set rerouted 0
  dict for {name pins} $nets_after {
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach pin $pins {
      if {[dict exists $changed [lindex $pin 0]]} {
        set touched 1
      }
    }
    if {!$touched} continue
    # The repair itself removes the wires of some nets that it changes.
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  set added 0
  set added_area 0.0
  dict for {name state} $insts_after {
    if {![dict exists $insts_before $name]} {
      set master [[$block findInst $name] getMaster]
      incr added
      set added_area [expr {$added_area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
    }
  }
  utl::info FLW 951 "ECO changed [dict size $changed] cells ($added new, [format %.1f $added_area] um2); $rerouted nets are routed again"

  global_route -end_incremental
  block_memory_pin_vias
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  clear_memory_pin_vias
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $results/5_route.odb
  write_def $results/5_route.def

  read_routed_parasitics $results/5_route.def $results/5_4_eco_after.spef
  report_corner_slack "After ECO"
}
