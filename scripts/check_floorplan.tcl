# Holds a placed DEF and the layout settings to the floorplan and scan targets.
# FLOORPLAN_DEF names the DEF and FLOW_CONFIG the layout settings.

set platform /opt/orfs/flow/platforms/asap7
set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# Layout settings
# A derivative's settings include the engine's and then override some.
set settings {}
proc read_settings {path} {
  upvar settings settings
  set config [open $path]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$} $line -> included]} {
      read_settings [file join [file dirname $path] $included]
    } elseif {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    } elseif {[regexp {^\s*include\s} $line]} {
      puts "FAIL settings: can't follow '$line' in $path"
      exit 1
    }
  }
  close $config
}
read_settings $::env(FLOW_CONFIG)

# Target figures
set utilization_max 0.60
set region_density_max 0.80
set chain_spread_max 0.05
set clock_corner_share 0.10
set region_margin 5.0
set region_share_min 0.95

# Design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

# Outline
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
puts [format "die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um" $die_width $die_height \
  [expr {$die_width * $die_height}] $core_width $core_height]
set ratio [expr {$die_width / $die_height}]
if {abs($ratio - 2.0) > 0.05} {
  fail "outline is [format %.1f $die_width] x [format %.1f $die_height] um, not 2:1 with the long side east-west"
}

# Utilization and keep-outs
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set memories {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    lappend memories $inst
  } elseif {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {$cell_area / $core_area}]
puts "utilization [format %.1f [expr {100 * $utilization}]]% of [format %.0f $core_area] um2, memories included ([format %.0f $cell_area] um2 placed)"
if {$utilization > $utilization_max} {
  fail "utilization [format %.1f [expr {100 * $utilization}]]% is over [expr {100 * $utilization_max}]%"
}

foreach memory $memories {
  set name [$memory getName]
  set box [$memory getBBox]
  if {[$memory getOrient] ni {R0 MY}} {
    fail "memory $name is turned [$memory getOrient]"
  }
  if {[$memory getPlacementStatus] ni {FIRM LOCKED}} {
    fail "memory $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "memory $name lies outside the core"
  }
  # A memory origin snaps down to the 48 nm M4 track pitch, so its top may sit just under the core's.
  if {[$core yMax] - [$box yMax] < 0 || [$core yMax] - [$box yMax] >= 48} {
    fail "memory $name is not on the north edge"
  }
  # Pins are on the west side of the master, so R0 faces west and MY east.
  set facing [expr {[$memory getOrient] eq "R0" ? "west" : "east"}]
  set probe [expr {$facing eq "west" ? [$box xMin] - round(5 * $dbu) : [$box xMax] + round(5 * $dbu)}]
  foreach other $memories {
    set them [$other getBBox]
    if {$other ne $memory && $probe > [$them xMin] && $probe < [$them xMax] && [$them yMin] < [$box yMax] && [$box yMin] < [$them yMax]} {
      fail "memory $name faces [$other getName] with its pins"
    }
  }
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < [$keepout xMax] && [$keepout xMin] < [$cell xMax] && [$cell yMin] < [$keepout yMax] && [$keepout yMin] < [$cell yMax]} {
      fail "cell [$inst getName] lies in the keep-out of $name"
      break
    }
  }
}

# Region density
# Every cell inside a unit's region counts, whatever its unit. Regions are
# sized at the placement density, and past 80% at placement a region leaves
# too little room for the clock tree and the hold buffers that come later.
foreach region [$block getRegions] {
  set room 0.0
  set cells 0.0
  foreach box [$region getBoundaries] {
    set room [expr {$room + ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE"} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set cells [expr {$cells + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
      }
    }
  }
  if {$room > 0} {
    set density [expr {$cells / $room}]
    puts [format "region %-9s density %.1f%%" [$region getName] [expr {100 * $density}]]
    if {$density > $region_density_max} {
      fail "region [$region getName] is [format %.1f [expr {100 * $density}]]% full"
    }
  }
}

# Unit regions
# Each unit's region stays in the DEF after global placement. Its registers
# and clock gates, which keep the unit's name, must lie within region_margin of it,
# which covers legalization, and the main path's regions must run west to
# east in the order of the data flow.
set main_path {intake fwd_fft bin_stage inv_fft tail}
set previous_centre -1.0
set previous_unit ""
foreach unit [concat $main_path adapt] {
  set region [$block findRegion $unit]
  if {$region eq "NULL" || [llength [$region getBoundaries]] == 0} {
    fail "unit $unit has no region"
    continue
  }
  set boxes [$region getBoundaries]
  set area 0.0
  set moment 0.0
  foreach box $boxes {
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    set moment [expr {$moment + double([$box getDX]) * [$box getDY] * ([$box xMin] + [$box xMax]) / 2.0}]
  }
  set centre [expr {$moment / $area / $dbu}]
  if {$unit in $main_path} {
    if {$centre <= $previous_centre} {
      fail "region $unit (centre x [format %.1f $centre] um) is not east of $previous_unit"
    }
    set previous_centre $centre
    set previous_unit $unit
  }

  set margin [expr {round($region_margin * $dbu)}]
  set registers 0
  set inside 0
  set stray ""
  foreach inst [$block getInsts] {
    if {![string match "u_$unit.*" [$inst getName]] || ![regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]} continue
    incr registers
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set found 0
    foreach box $boxes {
      if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin && $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
        set found 1
        break
      }
    }
    if {$found} {
      incr inside
    } elseif {$stray eq ""} {
      set stray [format "%s at (%.1f, %.1f)" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
  if {$registers == 0} {
    fail "unit $unit has no registers"
    continue
  }
  set share [expr {double($inside) / $registers}]
  puts [format "unit %-9s %5d of %5d registers in its region (%.1f%%), centre x %.1f um" $unit $inside $registers [expr {100 * $share}] $centre]
  if {$share < $region_share_min} {
    fail "unit $unit registers: only $inside of $registers within [format %.0f $region_margin] um of its region, first outside $stray"
  }
}

# Pin sides
set sides {
  west  {in_valid in_kind* in_data* in_ready}
  east  {out_valid out_status out_data*}
  north {err_valid err_data*}
  south {clk rst_n scan_en scan_in* scan_out*}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set side unplaced
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  }
  set wanted ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$side ne $wanted} {
    fail "pin $name is on the $side side, not $wanted"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M4 M5}} {
        fail "pin $name is on $layer"
      }
    }
  }
}
set clock_box [[$block findBTerm clk] getBBox]
if {[$clock_box xMax] - [$die xMin] > $clock_corner_share * [$die dx]} {
  fail "clk is not at the west end of the south edge"
}

# Routing layers
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7" || [dict get $settings MIN_ROUTING_LAYER] ne "M2"} {
  fail "signals route on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not M2 to M7"
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {!$supply && $layer in {M8 M9}} {
        fail "signal net [$net getName] has a wire on $layer"
      }
    }
  }
  if {$supply} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
          if {[[$shape getTechLayer] getName] ne "M9"} {
            fail "supply pin [$bterm getName] is on [[$shape getTechLayer] getName]"
          }
        }
      }
    }
  }
}

# Scan chains
# From each scan_in to SI, then QN to the next SI, to scan_out. Repair may put
# buffers, hold buffers or inverters on the way, which a chain passes through;
# on a routed layout these include the clock-class inverters (CKINVDC) that
# repair takes for a strong driver.
proc follow {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[follow $out]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

# Spare flops, with SE tied low, stand outside the chains.
set chains [dict get $settings SCAN_CHAINS]
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set enable [[$inst findITerm SE] getNet]
  set tied 0
  if {$enable ne "NULL"} {
    foreach iterm [$enable getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$tied} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
set plain_flops [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF(HQN|HQ|L)}]]
if {$plain_flops} {
  fail "$plain_flops rising-edge flops have no scan"
}
set lengths {}
set on_chains 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing"
    continue
  }
  set next [follow [$port getNet]]
  set length 0
  while {[llength $next] == 1 && [string match "scan_out*" [lindex $next 0]] == 0} {
    set flop [lindex $next 0]
    incr length
    set next [follow [[$flop findITerm QN] getNet]]
    if {$length > $scan_flops} break
  }
  if {[llength $next] != 1 || [lindex $next 0] ne "scan_out\[$chain\]"} {
    fail "chain $chain breaks after $length flops (next: $next)"
  }
  lappend lengths $length
  incr on_chains $length
}
puts "scan chains: $lengths of $scan_flops scan flops[expr {$spare_flops ? ", $spare_flops spare flops outside them" : ""}]"
if {$on_chains != $scan_flops} {
  fail "[expr {$scan_flops - $on_chains}] scan flops are on no chain"
}
if {[llength $lengths] == $chains} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest > $chain_spread_max * $longest} {
    fail "chain lengths run from $shortest to $longest"
  }
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
