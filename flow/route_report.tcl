# Slack at each corner, for the stage logs

set ::flow_dir [file dirname [file normalize [info script]]]

proc report_corner_slack {stage} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach {side label} {max setup min hold} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      lappend figures [format "%s WNS %.1f ps TNS %.1f ps" $label $worst $total]
    }
    utl::info FLW 941 "$stage at [string toupper $corner]: [join $figures {, }]"
  }
}

# Routed parasitics
# The layout tool's own extractor read 11% more wire capacitance than the
# sign-off extraction of the same layout, which put setup 8 ps too low and
# hold at a memory pin 7 ps too high. Routed timing therefore reads the open
# extractor's SPEF of the DEF, one read for each corner.
proc read_routed_parasitics {def spef} {
  set log [file rootname $spef]_extract.log
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef $::env(EXTRACT_EXE) -exit -no_splash \
                -threads $::env(NUM_CORES) $::flow_dir/extract.tcl > $log 2>@1} message]} {
    utl::error FLW 945 "extraction of $def failed, see $log: $message"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
