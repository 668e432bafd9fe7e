# Ungated branches of a block's tree. The tree builder balances the few flops that no clock gate drives against the
# gated branches with a chain of delay buffers, and in tile run 10 the chain put them 50 ps after the latest gated
# flop. This takes buffers out of that chain, one at a time and only while each removal brings the ungated flops' mean
# arrival nearer to the gated flops' mean, by the delay that each buffer measures in the placement estimate.

proc trim_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

proc trim_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# 1 when a clock gate lies between the pin and the clock port
proc trim_is_gated {term} {
  set net [$term getNet]
  while {$net ne "NULL" && $net ne ""} {
    set driver [trim_driver $net]
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![trim_is_buffer $inst]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# 1 when everything that the buffer drives, through buffers, is one of the sinks or a dummy load, an inverter that
# drives nothing
proc trim_reaches_only {inst sinks} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return 1 }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] || [dict exists $sinks $term]} continue
    set load [$term getInst]
    set master [[$load getMaster] getName]
    if {[trim_is_buffer $load]} {
      if {![trim_reaches_only $load $sinks]} { return 0 }
    } elseif {[string match INV* $master] && [[$load findITerm Y] getNet] eq "NULL"} {
      continue
    } else {
      return 0
    }
  }
  return 1
}

proc trim_mean {names} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$total / [llength $names]}]
}

proc trim_ungated {reports} {
  set log [open $reports/4_cts_trim.txt w]
  set gated {}
  set ungated {}
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} continue
    set term [$inst findITerm CLK]
    if {[trim_is_gated $term]} {
      lappend gated "[$inst getName]/CLK"
    } else {
      lappend ungated "[$inst getName]/CLK"
      dict set sinks $term 1
    }
  }
  puts $log "[llength $gated] gated and [llength $ungated] ungated flops: [join $ungated {, }]"
  if {![llength $ungated] || ![llength $gated]} {
    close $log
    return
  }

  # The chain: buffers above the ungated flops whose whole fan-out, through buffers, is those flops and the tree
  # builder's dummy loads, walked up from one of them until a buffer also reaches other sinks. Only buffers that drive
  # a single load are taken out, nearest the flops first.
  set chain {}
  set net [[[ord::get_db_block] findITerm [lindex $ungated 0]] getNet]
  while {1} {
    set driver [trim_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![trim_is_buffer $inst] || ![trim_reaches_only $inst $sinks]} break
    if {[llength [$net getITerms]] == 2} {
      lappend chain $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  puts $log "[llength $chain] buffers of a single load between them and the shared tree"

  set removed 0
  foreach inst $chain {
    set excess [expr {[trim_mean $ungated] - [trim_mean $gated]}]
    set name [$inst getName]
    set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    puts $log [format "ungated mean %.1f ps after the gated mean; %s (%s) adds %.1f ps" \
      $excess $name [[$inst getMaster] getName] $delay]
    if {$excess < $delay / 2.0} break
    # its loads move to its input net, and the buffer and its output net go
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach term [$output getITerms] {
      if {[$term getInst] eq $inst} continue
      $term disconnect
      $term connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    estimate_parasitics -placement
  }
  puts $log [format "%d buffers removed; ungated mean now %.1f ps after the gated mean (gated %.1f ps, ungated %.1f ps)" \
    $removed [expr {[trim_mean $ungated] - [trim_mean $gated]}] [trim_mean $gated] [trim_mean $ungated]]
  close $log
  puts [string trim [read [set handle [open $reports/4_cts_trim.txt]]]]
  close $handle
}

# Gated branches of a block's tree. The tree builder pads its shallow branches with chains of delay buffers by its
# own estimate, and in tile run 11 (sign-off parasitics, SS) the configuration gate's flops came 33 ps after the flops'
# mean, the root gate's own flops 20 ps after it and the first multiply stage 21 ps before it: 62 ps in all. Delay
# buffers whose whole subtree is late by more than half their delay are taken out, and the clock gates whose flops are
# early by more than half a buffer (28 ps at SS) get one in front of their clock pin.
proc balance_block {reports} {
  source $::env(FLOW_DIR)/sram_clocks.tcl
  source $::env(FLOW_DIR)/clock_balance.tcl
  set block [ord::get_db_block]
  set log [open $reports/4_cts_balance.txt w]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { lappend flops [$inst findITerm CLK] }
  }
  estimate_parasitics -placement
  set times [lmap term $flops { pin_arrival $term }]
  set target [mean_of $times]
  puts $log [format "before: %d flops %.1f to %.1f ps, mean %.1f ps" [llength $flops] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $target]

  # late subtrees, one delay buffer a subtree each round
  foreach round {1 2 3 4} {
    set candidates {}
    foreach inst [$block getInsts] {
      if {![string match "*delaybuf_*" [$inst getName]]} continue
      lappend candidates [list [pin_arrival [$inst findITerm A]] $inst]
    }
    set moved {}
    set removed 0
    foreach candidate [lsort -real -index 0 $candidates] {
      set inst [lindex $candidate 1]
      set output [[$inst findITerm Y] getNet]
      set sinks [sinks_below $output]
      if {![llength $sinks]} continue
      if {[llength [lmap term $sinks { if {[dict exists $moved $term]} { set term } else continue }]]} continue
      set mean [mean_of [lmap term $sinks { pin_arrival $term }]]
      set gain [expr {[pin_arrival [$inst findITerm Y]] - [pin_arrival [$inst findITerm A]]}]
      if {$mean - $target < $gain / 2.0 + 2.0} continue

      foreach term $sinks { dict set moved $term 1 }
      set name [$inst getName]
      set input [[$inst findITerm A] getNet]
      set loads [input_loads $output]
      odb::dbInst_destroy $inst
      foreach term $loads {
        $term disconnect
        $term connect $input
      }
      odb::dbNet_destroy $output
      puts $log [format "round %d: %s taken out, %d flops at a mean of %.1f ps, %.1f ps a stage" \
        $round $name [llength $sinks] $mean $gain]
      incr removed
    }
    estimate_parasitics -placement
    if {!$removed} break
  }

  # early gates
  set padded 0
  foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks [sinks_below $output]
    if {![llength $sinks]} continue
    set mean [mean_of [lmap term $sinks { pin_arrival $term }]]
    set step 28.0
    foreach pass {1 2} {
      if {$target - $mean < $step / 2.0 + 2.0} break
      set before $mean
      pad_before $inst [next_free clock_gate_pad_]
      estimate_parasitics -placement
      set mean [mean_of [lmap term $sinks { pin_arrival $term }]]
      set step [expr {max(5.0, $mean - $before)}]
      puts $log [format "%s: %d flops from %.1f to %.1f ps behind a buffer" [$inst getName] [llength $sinks] $before $mean]
      incr padded
    }
  }

  set times [lmap term $flops { pin_arrival $term }]
  puts $log [format "after: %d gate buffers, flops %.1f to %.1f ps, mean %.1f ps" $padded \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean_of $times]]
  close $log
  puts [string trim [read [set handle [open $reports/4_cts_balance.txt]]]]
  close $handle
}
