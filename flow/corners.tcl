# Slow and fast corners in one session, for repair at both. The functional and shift constraints go into modes of
# their own, since read_sdc adds to what is read and the functional exceptions would hide shift paths. The first mode
# is named before the corners, because naming one later drops the unnamed mode with its scenes.
sta::set_mode func
define_corners ss ff
foreach corner {ss ff} {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

# Scenes of the shift mode at both corners, for the stages that repair shift hold. They are defined after the cells'
# views are read and before the wire parasitics are set up, which cannot take a scene added later.
proc shift_scenes {{more_ss {}} {more_ff {}}} {
  sta::set_mode shift
  define_scene ss_shift -mode shift -liberty [concat $::env(LIBS_SS) $more_ss]
  define_scene ff_shift -mode shift -liberty [concat $::env(LIBS_FF) $more_ff]
  sta::set_cmd_scene [sta::find_scene ss]
}

# The port budgets' guard in sign-off's SDC helper refuses a second input delay with a reference pin on a port,
# whatever the mode, so it starts empty for the shift mode, whose delays replace none of the functional ones.
proc read_shift_constraints {} {
  set functional $::clock_arrival::referenced
  set ::clock_arrival::referenced {}
  sta::set_cmd_scene [sta::find_scene ss_shift]
  read_constraints $::env(SHIFT_SDC)
  sta::set_cmd_scene [sta::find_scene ss]
  set ::clock_arrival::referenced $functional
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
