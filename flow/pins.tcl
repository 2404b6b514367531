# Pins by side, for a derivative on an outline of its own

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Clock at the south-west corner, where the top's spine ends
place_pin -pin_name clk -layer M5 -location {3.0 0.0} -force_to_die_boundary

# Scan pins in the order of the chains, which are stitched by location west to
# east. With SCAN_PINS_AT_CHAINS the stitching moves them under the chains' ends.
set stripe [expr {$die_width / 8}]
for {set chain 0} {$chain < 8} {incr chain} {
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -force_to_die_boundary \
    -location [list [expr {($chain + 0.25) * $stripe}] 0.0]
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -force_to_die_boundary \
    -location [list [expr {($chain + 0.75) * $stripe}] 0.0]
}

# Ports in the order given, each bus from bit 0 up
# A wildcard gives the bits in the order of their names (in_data[0],
# in_data[10] to in_data[19], in_data[1], ...), and -order keeps it.
proc pins_in_order {names} {
  set block [ord::get_db_block]
  set pins {}
  foreach name $names {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend pins $name
      continue
    }
    for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
      lappend pins "$name\[$bit\]"
    }
    if {$bit == 0} {
      utl::error FLW 904 "no port or bus named $name"
    }
  }
  return $pins
}

# Reset and scan enable, south edge
set_io_pin_constraint -pin_names {rst_n scan_en} -region bottom:8-40

# Sample intake, west edge, mid-height
set_io_pin_constraint -pin_names [pins_in_order {in_valid in_kind in_data in_ready}] -group -order \
  -region left:[expr {0.2 * $die_height}]-[expr {0.8 * $die_height}]

# Output and status, east edge, under the delay lines
set_io_pin_constraint -pin_names [pins_in_order {out_valid out_status out_data}] -group -order \
  -region right:[expr {0.25 * $die_height}]-[expr {0.6 * $die_height}]

# Error return, north edge, over the channel beside the capture memory
set capture [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] *u_capture*]
set error_left [expr {[lindex [[$block findInst $capture] getLocation] 0] / double($dbu) + 17.0}]
set_io_pin_constraint -pin_names [pins_in_order {err_valid err_data}] -group -order \
  -region top:$error_left-[expr {$error_left + 20.0}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
