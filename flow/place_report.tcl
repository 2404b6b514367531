# Placement checks and timing at the slow corner

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [expr {max(1, round([[ord::get_db_tech] getManufacturingGrid]))}]

# Memories
set memories [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : ""}
}] {}]
foreach inst $memories {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getOrient] ni {R0 MY}} {
    utl::error FLW 930 "memory $name is turned [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    utl::error FLW 931 "memory $name is not fixed"
  }
  if {$x % $grid || $y % $grid} {
    utl::error FLW 932 "memory $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 933 "memory $name lies outside the core"
  }
  foreach other $memories {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      utl::error FLW 934 "memory $name overlaps [$other getName]"
    }
  }
}

# Supplies
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  utl::error FLW 935 "$open supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Constraints
sta::with_output_to_variable text {check_setup -unconstrained_endpoints}
if {[string trim $text] ne ""} {
  puts $text
  utl::error FLW 936 "unconstrained endpoints after placement"
}

# Timing at SS
set reports $::env(REPORTS_DIR)
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $reports/3_place_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 10 > $reports/3_place_hold_fast.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
utl::info FLW 937 "Placement at SS: WNS [format %.1f [expr {$wns * 1e12}]] ps, TNS [format %.1f [expr {$tns * 1e12}]] ps"

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
