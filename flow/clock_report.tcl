# insertion from the clock port to every flop clock pin, and the spread, at each corner
proc clock_report {stage reports} {
  set latencies [dict get [::clock_arrival::latencies] clk]
  set report [open $reports/${stage}_clock.txt w]
  foreach corner {ss ff} {
    set times {}
    dict for {pin corners} $latencies {
      if {[dict exists $corners $corner]} {
        lappend times [expr {[dict get $corners $corner] * 1e12}]
      }
    }
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%s insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps over %d flops" \
      $corner $least $most $mean [expr {$most - $least}] [llength $times]]
  }
  close $report
}
