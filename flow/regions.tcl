# Unit regions along the data flow, for global placement only

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set density $::env(UNIT_REGION_DENSITY)
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Registers and macros by hierarchical name
set units {intake fwd_fft bin_stage inv_fft tail adapt status reset}
set owner {}
set generated {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_([a-z_]+)\.} $name -> unit] && $unit in $units} {
    dict set owner $name $unit
  } elseif {[regexp {^_[0-9]+_$|\$} $name]} {
    dict set generated $name 1
  }
}

# Gates by connectivity
# Synthesis names gates _NNN_ without their unit, so each gate takes the unit
# that most of its neighbours already have, spreading out from the registers
# and macros, as the layout picture does. Scan pins and wide nets (clock,
# reset, scan enable) are left out.
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set members {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {SI SE}} continue
    set name [[$iterm getInst] getName]
    if {[dict exists $owner $name] || [dict exists $generated $name]} {
      lappend members $name
    }
  }
  set members [lsort -unique $members]
  if {[llength $members] > 1 && [llength $members] <= 40} {
    lappend nets $members
  }
}
while 1 {
  set votes {}
  foreach members $nets {
    set known {}
    set open {}
    foreach name $members {
      if {[dict exists $owner $name]} {
        lappend known [dict get $owner $name]
      } else {
        lappend open $name
      }
    }
    if {$known eq "" || $open eq ""} continue
    foreach name $open {
      foreach unit $known {
        dict incr votes [list $name $unit]
      }
    }
  }
  if {![dict size $votes]} break
  set best {}
  dict for {key count} $votes {
    lassign $key name unit
    set rank [expr {$count * 1000 - [lsearch $units $unit]}]
    if {![dict exists $best $name] || [lindex [dict get $best $name] 1] < $rank} {
      dict set best $name [list $unit $rank]
    }
  }
  dict for {name choice} $best {
    dict set owner $name [lindex $choice 0]
  }
}

# Cell area by unit
set area {}
set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  set unit [expr {[dict exists $owner [$inst getName]] ? [dict get $owner [$inst getName]] : "none"}]
  dict lappend members $unit $inst
  set before [expr {[dict exists $area $unit] ? [dict get $area $unit] : 0.0}]
  dict set area $unit [expr {$before + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
dict for {unit value} $area {
  utl::info FLW 960 [format "Unit %-9s %6d cells, %7.1f um2" $unit [llength [dict get $members $unit]] $value]
}
proc needed {unit} {
  upvar area area density density
  return [expr {[dict get $area $unit] / $density}]
}

# Memories
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  foreach key {capture response work_a work_b} {
    if {[string match "*u_$key*" $name]} {
      dict set boxes $key $edges
    }
  }
  if {[regexp {line\\?\[(\d+)\\?\]} $name -> index]} {
    dict set boxes line$index $edges
  }
}
foreach key {capture response work_a work_b line0 line1} {
  if {![dict exists $boxes $key]} {
    utl::error FLW 961 "no memory found for $key"
  }
}
lassign [dict get $boxes capture] capture_left memory_bottom capture_right
lassign [dict get $boxes response] response_left
lassign [dict get $boxes work_a] - - work_a_right
lassign [dict get $boxes work_b] work_b_left - work_b_right
lassign [dict get $boxes line0] - lines_bottom

# Region boxes in um, snapped to sites and rows
set site_width 0.054
set row_height 0.270
proc snap {value pitch origin} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}
set regions {}
proc add_box {unit left bottom right top} {
  upvar regions regions site_width site_width row_height row_height core_left core_left core_bottom core_bottom
  dict lappend regions $unit [list [snap $left $site_width $core_left] [snap $bottom $row_height $core_bottom] \
    [snap $right $site_width $core_left] [snap $top $row_height $core_bottom]]
}

# South band under the centre memories, east column beside the delay lines
set band_top [expr {$memory_bottom - $halo_y}]
set band_height [expr {$band_top - $core_bottom}]
set east_left [expr {$work_b_right + $halo_x}]
set east_width [expr {$core_right - $east_left}]
set lines_floor [expr {$lines_bottom - $halo_y}]

# Tail: a strip across the east column under the delay lines
# The channel between the delay lines is 13 um wide inside the halos, and
# rows narrower than 14 um are cut, so it holds no cells.
set tail_bottom [expr {$lines_floor - [needed tail] / $east_width}]
add_box tail $east_left $tail_bottom $core_right $lines_floor

# Adaptation: both channels, and for the rest the top of the band between
# the channels' mouths
# Cells west of the capture memory or under the response memory sent the
# unit's nets between the channels over the memories on M6, the only
# horizontal layer there, and global routing overflowed. Under the memories
# they have every layer.
set rest [needed adapt]
foreach box [list \
  [list [expr {$capture_right + $halo_x}] $band_top [expr {$response_left - $halo_x}] $core_top] \
  [list [expr {$work_a_right + $halo_x}] $band_top [expr {$work_b_left - $halo_x}] $core_top]] {
  lassign $box left bottom right top
  add_box adapt $left $bottom $right $top
  set rest [expr {$rest - ($right - $left) * ($top - $bottom)}]
}
set mouth_left [expr {$capture_right + $halo_x}]
set mouth_right [expr {$work_a_right + $halo_x}]
set adapt_floor [expr {$band_top - max(0.0, $rest) / ($mouth_right - $mouth_left)}]
if {$rest > 0} {
  add_box adapt $mouth_left $adapt_floor $mouth_right $band_top
}

# Inverse transform: the rest of the east column, the band east of the second
# channel, then the band under the adaptation unit
add_box inv_fft $east_left $core_bottom $core_right $tail_bottom
add_box inv_fft $mouth_right $core_bottom $east_left $band_top
set rest [expr {[needed inv_fft] - $east_width * ($tail_bottom - $core_bottom) - ($east_left - $mouth_right) * $band_height}]
set inverse_left [expr {$mouth_right - max(0.0, $rest) / ($adapt_floor - $core_bottom)}]
if {$rest > 0} {
  add_box inv_fft $inverse_left $core_bottom $mouth_right $adapt_floor
}

# Bin stage: the band under the adaptation unit west of the inverse
# transform, then the whole band west of the first channel, into the west
# column
add_box bin_stage $mouth_left $core_bottom $inverse_left $adapt_floor
set rest [expr {[needed bin_stage] - ($inverse_left - $mouth_left) * ($adapt_floor - $core_bottom)}]
add_box bin_stage [expr {$mouth_left - $rest / $band_height}] $core_bottom $mouth_left $band_top

# Intake on the west edge at the height of its pins
set pins_y {}
foreach bterm [$block getBTerms] {
  if {[string match in_* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend pins_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
set pins_middle [expr {[tcl::mathop::+ {*}$pins_y] / [llength $pins_y]}]
set intake_width 12.0
set intake_height [expr {[needed intake] / $intake_width}]
set intake_bottom [expr {$pins_middle - $intake_height / 2}]
add_box intake $core_left $intake_bottom [expr {$core_left + $intake_width}] [expr {$intake_bottom + $intake_height}]

# Forward transform over the bin stage's band, from the intake to the capture memory
set forward_left [expr {$core_left + $intake_width}]
set forward_right [expr {$capture_left - $halo_x}]
set forward_top [expr {$band_top + [needed fwd_fft] / ($forward_right - $forward_left)}]
add_box fwd_fft $forward_left $band_top $forward_right $forward_top

# Regions and groups
# A region fences its group and keeps every other cell out of it during
# global placement, so the unassigned cells and status get the space left.
foreach unit {intake fwd_fft bin_stage inv_fft tail adapt} {
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  set room 0.0
  foreach box [dict get $regions $unit] {
    lassign $box left bottom right top
    # Snapped edges carry rounding, so the test allows a thousandth of a nanometre.
    set slack 1e-6
    if {$left < $core_left - $slack || $bottom < $core_bottom - $slack || $right > $core_right + $slack ||
        $top > $core_top + $slack || $left >= $right || $bottom >= $top} {
      utl::error FLW 963 [format "region of $unit (%.1f %.1f %.1f %.1f) does not fit the core" {*}$box]
    }
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    set room [expr {$room + ($right - $left) * ($top - $bottom)}]
  }
  set group [odb::dbGroup_create $region $unit]
  foreach inst [dict get $members $unit] {
    $group addInst $inst
  }
  utl::info FLW 962 [format "Region %-9s %7.1f um2 for %7.1f um2 of cells (%.0f%%): %s" $unit $room \
    [dict get $area $unit] [expr {100 * [dict get $area $unit] / $room}] \
    [join [lmap box [dict get $regions $unit] {format "(%.1f %.1f %.1f %.1f)" {*}$box}] " "]]
}
