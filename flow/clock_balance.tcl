# Leaf balancing of the top's own tree. The tree builder balances its gated branches with delay buffers by its own
# estimate, and run 8's top flops spread from 441 to 594 ps behind 11 to 14 levels. Delay buffers whose whole
# subtree is late are taken out, leaf drivers whose registers are early get buffers in front, and registers with a
# slow clock edge get a buffer of their own.

proc pin_arrival {term} {
  return [get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] arrival_max_rise]
}

proc pin_slew {term} {
  return [get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] slew_max_rise]
}

proc register_cell {inst} {
  return [expr {[regexp {^(DFF|SDF|DLL|DHL)} [[$inst getMaster] getName]] && ![string match "u_ring*" [$inst getName]]}]
}

# register clock pins below a net, through buffers and clock gates
proc sinks_below {net} {
  set found {}
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        if {[[$term getMTerm] getName] ni {A CLK}} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend stack [$output getNet] }
        }
      } elseif {[register_cell $inst] && [[$term getMTerm] getName] eq "CLK"} {
        lappend found $term
      }
    }
  }
  return $found
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc input_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend loads $term }
  }
  return $loads
}

# the tree builder's dummy loads are inverters that drive nothing
proc dummy_load {term} {
  set inst [$term getInst]
  if {![regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} { return 0 }
  set output [$inst findITerm Y]
  return [expr {[$output getNet] eq "NULL" || [llength [input_loads [$output getNet]]] == 0}]
}

# the clock pins of registers on clk, by the instance that drives their net
proc leaf_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![register_cell $inst]} continue
    set term [$inst findITerm CLK]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend groups [[$driver getInst] getName] $term
  }
  return $groups
}

proc balance_leaves {target log} {
  set block [ord::get_db_block]

  # late subtrees lose a delay buffer, one a path each round
  foreach round {1 2 3} {
    estimate_parasitics -placement
    set candidates {}
    foreach inst [$block getInsts] {
      if {![string match "delaybuf_*" [$inst getName]]} continue
      if {[clock_source [[$inst findITerm A] getNet]] ne "clk"} continue
      lappend candidates [list [pin_arrival [$inst findITerm A]] $inst]
    }
    set moved {}
    set removed 0
    foreach candidate [lsort -real -index 0 $candidates] {
      set inst [lindex $candidate 1]
      set output [[$inst findITerm Y] getNet]
      set sinks [sinks_below $output]
      if {![llength $sinks]} continue
      set overlap 0
      foreach term $sinks {
        if {[dict exists $moved $term]} { set overlap 1; break }
      }
      if {$overlap} continue
      set times [lmap term $sinks { pin_arrival $term }]
      set mean [mean_of $times]
      set least [tcl::mathfunc::min {*}$times]
      set gain [expr {[pin_arrival [$inst findITerm Y]] - [pin_arrival [$inst findITerm A]]}]
      if {$mean - $target < $gain / 2.0 + 5.0 || $least - $gain < $target - 60.0} continue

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
      puts $log [format "round %d: %s taken out, %d sinks at a mean of %.1f ps, %.1f ps earliest, %.1f ps a stage" \
        $round $name [llength $sinks] $mean $least $gain]
      incr removed
    }
    if {!$removed} break
  }

  # Early leaves get buffers between their driver and its parent net, a first pass for half the gap at 18 ps a buffer
  # and a second at the step that the first measured, since no buffer is taken out again. Only drivers whose loads
  # are all registers are padded, so that no clock gate's subtree moves with them.
  estimate_parasitics -placement
  set padded 0
  set added {}
  set before {}
  dict for {name terms} [leaf_groups] {
    set driver [$block findInst $name]
    if {![regexp {^(BUF|ICG)} [[$driver getMaster] getName] cell]} continue
    set input [$driver findITerm [expr {$cell eq "ICG" ? "CLK" : "A"}]]
    if {[clock_source [$input getNet]] ne "clk"} continue
    set loads [input_loads [[$driver findITerm [expr {$cell eq "ICG" ? "GCLK" : "Y"}]] getNet]]
    if {[llength [lmap term $loads { if {[dummy_load $term]} continue else { set term } }]] != [llength $terms]} continue
    set mean [mean_of [lmap term $terms { pin_arrival $term }]]
    set count [expr {min(3, max(0, int(floor(($target - $mean) / 36.0 + 0.25))))}]
    dict set before $name $mean
    dict set added $name $count
    lassign [term_location $input] x y
    for {set n 0} {$n < $count} {incr n} {
      buffer_before [$input getNet] [list $input] clock_leaf_pad_$padded BUFx4_ASAP7_75t_L $x $y
      incr padded
    }
  }
  estimate_parasitics -placement
  set second 0
  dict for {name terms} [leaf_groups] {
    if {![dict exists $before $name]} continue
    set driver [$block findInst $name]
    set input [$driver findITerm [expr {[string match "ICG*" [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    set mean [mean_of [lmap term $terms { pin_arrival $term }]]
    set first [dict get $added $name]
    set step [expr {$first > 0 ? max(10.0, ($mean - [dict get $before $name]) / $first) : 25.0}]
    set count [expr {min(4, max(0, int(floor(($target - $mean) / $step + 0.25))))}]
    lassign [term_location $input] x y
    for {set n 0} {$n < $count} {incr n} {
      buffer_before [$input getNet] [list $input] clock_leaf_pad_$padded BUFx4_ASAP7_75t_L $x $y
      incr padded
      incr second
    }
  }
  puts $log [format "leaf padding: %d buffers, %d of them in the second pass" $padded $second]

  # Sign-off holds clock pins to 60 ps at TT. Registers far out on a leaf net, such as the lockup latches at the
  # tiles' edges, are moved to a buffer of their own beside them.
  estimate_parasitics -placement
  set split 0
  dict for {name terms} [leaf_groups] {
    set slow [lmap term $terms { if {[pin_slew $term] > $::env(CLOCK_SINK_SLEW)} { set term } else continue }]
    if {![llength $slow]} continue
    # pins within 15 um of a cluster's first pin go on one buffer
    set driver [$block findInst $name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    while {[llength $slow]} {
      lassign [term_location [lindex $slow 0]] x0 y0
      set cluster {}
      set rest {}
      foreach term $slow {
        lassign [term_location $term] x y
        if {abs($x - $x0) + abs($y - $y0) < 15 * $dbu} { lappend cluster $term } else { lappend rest $term }
      }
      set slow $rest
      set xs [lmap term $cluster { lindex [term_location $term] 0 }]
      set ys [lmap term $cluster { lindex [term_location $term] 1 }]

      # beside a buffer the new one hangs on the same net, so that the moved pins keep their stage count
      set parent [[lindex $cluster 0] getNet]
      if {[regexp {^BUF} [[$driver getMaster] getName]]} {
        set parent [[$driver findITerm A] getNet]
        foreach term $cluster { $term disconnect }
        set output [trunk_buffer clock_sink_drive_$split BUFx4_ASAP7_75t_L [mean_of $xs] [mean_of $ys] $parent]
        foreach term $cluster { $term connect $output }
      } else {
        buffer_before $parent $cluster clock_sink_drive_$split BUFx4_ASAP7_75t_L [mean_of $xs] [mean_of $ys]
      }
      puts $log [format "%d slow clock pins of %s's net, such as %s, on clock_sink_drive_%d" [llength $cluster] $name \
        [[[lindex $cluster 0] getInst] getName] $split]
      incr split
    }
  }

  estimate_parasitics -placement
  set times {}
  dict for {name terms} [leaf_groups] {
    if {[clock_source [[lindex $terms 0] getNet]] ne "clk"} continue
    lappend times {*}[lmap term $terms { pin_arrival $term }]
  }
  puts $log [format "top registers after balancing: %.1f to %.1f ps, mean %.1f ps, target %.1f ps" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean_of $times] $target]
}

# Run 8's tile clock pins spread over 31 ps after extraction, against 16 ps on placement estimates, since the two
# halves of the trunk were routed differently. On global-route parasitics, each pair buffer whose tiles are early
# gets buffers in front of it.
proc balance_trunk {log} {
  set block [ord::get_db_block]
  set pairs {}
  foreach inst [$block getInsts] {
    if {![string match "tile_clock_pair_*" [$inst getName]]} continue
    set pins [lmap term [input_loads [[$inst findITerm Y] getNet]] { get_pins "[[$term getInst] getName]/clk" }]
    dict set pairs [$inst getName] [mean_arrival $pins]
  }
  set latest [tcl::mathfunc::max {*}[dict values $pairs]]
  set padded 0
  set cells {}
  set nets {}
  dict for {name mean} $pairs {
    set count [expr {int(floor(($latest - $mean) / $::env(TRUNK_STEP) + 0.5))}]
    set inst [$block findInst $name]
    lassign [term_location [$inst findITerm A]] x y
    for {set n 0} {$n < $count} {incr n} {
      set input [[$inst findITerm A] getNet]
      unset_dont_touch [get_nets [$input getName]]
      unset_dont_touch [get_cells $name]
      set output [buffer_before $input [list [$inst findITerm A]] tile_clock_pad_$padded BUFx4_ASAP7_75t_L $x $y]
      lappend cells $name tile_clock_pad_$padded
      lappend nets [$input getName] [$output getName]
      incr padded
    }
    puts $log [format "%s: tile pins at a mean of %.1f ps, %.1f ps before the latest pair, %d buffers in front" \
      $name $mean [expr {$latest - $mean}] $count]
  }

  # global_connect leaves dont-touch cells alone, so the supplies come first
  global_connect
  foreach cell $cells { set_dont_touch [get_cells $cell] }
  foreach net $nets { set_dont_touch [get_nets $net] }
}

proc report_trunk {log} {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == vbp_tile"] -filter "name == clk"] {
    puts $log [format "%s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
