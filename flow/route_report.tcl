# Slack at each corner, for the stage logs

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
