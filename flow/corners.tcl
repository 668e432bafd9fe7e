# slow and fast corners in one session, for repair at both
define_corners ss ff
foreach corner {ss ff} {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

proc corner_slack {corner side} {
  set scene [sta::find_scene $corner]
  set worst [sta::worst_slack_scene $scene $side]
  set total [sta::total_negative_slack_scene_cmd $scene $side]
  return [format "%s %s wns %.1f ps tns %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
    [expr {min(0.0, $worst) * 1e12}] [expr {$total * 1e12}]]
}

# the stage's figures, appended to the run log with the tool's own lines
proc log_figures {stage lines} {
  set log [open $::env(BACKEND_LOG) a]
  puts $log "== $::env(DESIGN) $stage [clock format [clock seconds] -gmt 1 -format {%Y-%m-%d %H:%M:%S UTC}]"
  foreach corner {ss ff} {
    foreach side {max min} {
      set scene [sta::find_scene $corner]
      puts $log [format "%s worst slack %.1f ps" [corner_slack $corner $side] \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}]]
    }
  }
  puts -nonewline $log $lines
  close $log
}
