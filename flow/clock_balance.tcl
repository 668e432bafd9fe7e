# Leaf balancing of the top's own tree. The tree builder balances its gated branches with delay buffers by its own
# estimate, and run 8's top flops spread from 441 to 594 ps behind 11 to 14 levels. Delay buffers whose whole
# subtree is late are taken out, leaf drivers whose registers are early get buffers in front, and registers with a
# slow clock edge get a buffer of their own.

# A lockup latch (DLL, open while the clock is low) is timed from its falling edge, which reached run 12's latches 35 ps
# after the rising one, so its clock pin is measured on that edge, less the half period at which the edge leaves the
# port.
proc pin_arrival {term} {
  set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  if {[string match "DLL*" [[[$term getInst] getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
    set source [clock_source [$term getNet]]
    if {$source ne ""} {
      return [expr {[get_property $pin arrival_max_fall] - [get_property [get_clocks $source] period] / 2.0}]
    }
  }
  return [get_property $pin arrival_max_rise]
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

  # A driver that feeds other clock cells besides registers (the tree builder's upper buffers) is not padded below, and
  # run 9's earliest registers sat on such drivers (444 to 475 ps against a mean of 510 ps, extracted). Where they are
  # early, its registers move behind a buffer of their own, which the passes below pad like any other leaf.
  estimate_parasitics -placement
  set split_leaves 0
  dict for {name terms} [leaf_groups] {
    set driver [$block findInst $name]
    if {![regexp {^(BUF|ICG)} [[$driver getMaster] getName] cell]} continue
    set input [$driver findITerm [expr {$cell eq "ICG" ? "CLK" : "A"}]]
    if {[clock_source [$input getNet]] ne "clk"} continue
    set output [[$driver findITerm [expr {$cell eq "ICG" ? "GCLK" : "Y"}]] getNet]
    set loads [input_loads $output]
    if {[llength [lmap term $loads { if {[dummy_load $term]} continue else { set term } }]] == [llength $terms]} continue
    set mean [mean_of [lmap term $terms { pin_arrival $term }]]
    if {$target - $mean < 25.0} continue
    set xs [lmap term $terms { lindex [term_location $term] 0 }]
    set ys [lmap term $terms { lindex [term_location $term] 1 }]
    buffer_before $output $terms clock_leaf_split_$split_leaves BUFx4_ASAP7_75t_L [mean_of $xs] [mean_of $ys]
    puts $log [format "%d registers of %s, at a mean of %.1f ps, behind clock_leaf_split_%d" [llength $terms] $name \
      $mean $split_leaves]
    incr split_leaves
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
  # tiles' edges, are moved to a buffer of their own beside them. Leaf nets are routed on M2 and M3, so their slews
  # are estimated with the platform's clock wire (51 ohm/um) and not with the trunks' M5: on M5, run 9 found every
  # pin under 50 ps, and routed, a lockup latch had 75 ps at SS and 69 ps at TT.
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  split_slow_pins $::env(CLOCK_SINK_SLEW) clock_sink_drive_ $log

  set_wire_rc -clock -layer M5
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
  dict for {name mean} $pairs {
    set count [expr {int(floor(($latest - $mean) / $::env(TRUNK_STEP) + 0.5))}]
    set inst [$block findInst $name]
    for {set n 0} {$n < $count} {incr n} {
      pad_before $inst tile_clock_pad_$padded
      incr padded
    }
    puts $log [format "%s: tile pins at a mean of %.1f ps, %.1f ps before the latest pair, %d buffers in front" \
      $name $mean [expr {$latest - $mean}] $count]
  }
  return $latest
}

# global_connect leaves dont-touch cells alone, so the supplies come first
proc hold_trunk {} {
  global_connect
  foreach name [lsort -unique $::trunk_cells] {
    set inst [[ord::get_db_block] findInst $name]
    $inst setDoNotTouch 1
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
        [$term getNet] setDoNotTouch 1
      }
    }
  }
}

proc report_trunk {log} {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == vbp_tile"] -filter "name == clk"] {
    puts $log [format "%s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}

# A BUFx4 between a clock net and some of its loads. Inside the global route stage, ahead of repair, it is inserted by
# the resizer, since repair stopped with EST-0104 (inconsistent parasitics state) after buffers created in OpenDB.
proc clock_buffer {net loads name x y} {
  if {![info exists ::resizer_buffers]} {
    return [buffer_before $net $loads $name BUFx4_ASAP7_75t_L $x $y]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins [lmap term $loads { get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]" }]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_clk
  # the resizer may number the names that it is given, so the new net is found at a load
  set output [[lindex $loads 0] getNet]
  $output setSigType CLOCK
  # The new net takes the parent's non-default rule, and the incremental route then stopped on it with GRT-0183 (heap
  # underflow during 3D maze routing); a leaf pad's net is short and keeps the default rule.
  $output setNonDefaultRule NULL
  return $output
}

# the first name with this prefix and a number that no instance has
proc next_free {prefix} {
  set n 0
  while {[[ord::get_db_block] findInst $prefix$n] ne "NULL"} { incr n }
  return $prefix$n
}

# A buffer in front of a clock cell's input on the same spot, with the cell and its input net freed of dont_touch
proc pad_before {inst name} {
  set cell [[$inst getMaster] getName]
  set input [$inst findITerm [expr {[string match "ICG*" $cell] ? "CLK" : "A"}]]
  $inst setDoNotTouch 0
  [$input getNet] setDoNotTouch 0
  lassign [term_location $input] x y
  set output [clock_buffer [$input getNet] [list $input] $name $x $y]
  # the trunk's and the SRAMs' clock cells stay out of repair (hold_trunk)
  if {[regexp {^(clock_root|tile_clock_|sram_clock_)} [$inst getName]]} {
    lappend ::trunk_cells [$inst getName] [[[$output getFirstOutput] getInst] getName]
  }
  return $output
}

# The clock port's sinks on the top after the trunk's padding, on global-route parasitics. Run 9 balanced its leaves on
# placement estimates before the trunk was padded, and its top registers came out 418.6 to 539.4 ps (extracted, SS)
# against the tiles' 501.2 to 578.4 ps. On global-route parasitics its registers read 33 ps (sd 11 ps) and its tile
# pins 32 to 44 ps after the extracted figures, so the two are compared here on one footing. The tiles' flops lie at
# their pin's arrival plus the insertion range of the tile's SS view. Each leaf is aimed at the middle of that range,
# by as many buffers in front of its driver as bring its mean nearest there, and no register may pass half a
# CLOCK_WINDOW after the middle. Run 12 aimed only the earliest register of each leaf above the tiles' latest flop less
# CLOCK_WINDOW, which left most of the top's registers at the low end of the tiles' range and the flat skew at 100.0
# ps. The trunk is not padded for a late register of the top: in the balancing session of run 13 a single register at
# 645 ps (global route) took the trunk one buffer later, and every leaf then followed with 1,967 buffers in all.
proc balance_routed {pin_arrival log} {
  set block [ord::get_db_block]
  set window $::env(CLOCK_WINDOW)
  set step $::env(LEAF_STEP)
  lassign [tile_insertion] tile_min tile_max

  # top registers on clk by driver, SRAM clock pins by their driver
  set groups [dict create]
  dict for {name terms} [leaf_groups] {
    if {[clock_source [[lindex $terms 0] getNet]] ne "clk"} continue
    dict set groups $name [lmap term $terms { pin_arrival $term }]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
    set term [$inst findITerm clk]
    set driver [[[$term getNet] getFirstOutput] getInst]
    dict lappend groups [$driver getName] [pin_arrival $term]
  }
  set all [concat {*}[dict values $groups]]
  set top_min [tcl::mathfunc::min {*}$all]
  set top_max [tcl::mathfunc::max {*}$all]
  puts $log [format "top sinks %.1f to %.1f ps, tile pins %.1f ps, tile flops %.1f to %.1f ps, window %.1f ps" \
    $top_min $top_max $pin_arrival [expr {$pin_arrival + $tile_min}] [expr {$pin_arrival + $tile_max}] $window]

  set middle [expr {$pin_arrival + ($tile_min + $tile_max) / 2.0}]
  set ceiling [expr {$middle + $window / 2.0}]
  puts $log [format "tile pins at %.1f ps, leaves aimed at %.1f ps, none past %.1f ps" $pin_arrival $middle $ceiling]

  # early leaves: a driver that feeds more than registers gets a buffer for its registers, which counts as one step
  set padded 0
  set split 0
  set moved 0
  dict for {name times} $groups {
    set most [tcl::mathfunc::max {*}$times]
    set count [expr {min(4, max(0, int(floor(($middle - [mean_of $times]) / $step + 0.5))))}]
    while {$count > 0 && $most + $count * $step > $ceiling} { incr count -1 }
    if {!$count} continue
    set driver [$block findInst $name]
    set cell [[$driver getMaster] getName]
    set output [[$driver findITerm [expr {[string match "ICG*" $cell] ? "GCLK" : "Y"}]] getNet]
    set sinks [lmap term [input_loads $output] {
      set master [[$term getInst] getMaster]
      if {[register_cell [$term getInst]] || [$master getName] eq "fakeram7_256x32"} { set term } else continue
    }]
    set others [lmap term [input_loads $output] {
      if {[lsearch -exact $sinks $term] >= 0 || [dummy_load $term]} continue else { set term }
    }]
    if {[llength $others]} {
      set xs [lmap term $sinks { lindex [term_location $term] 0 }]
      set ys [lmap term $sinks { lindex [term_location $term] 1 }]
      $output setDoNotTouch 0
      set split_name [next_free clock_leaf_split_r]
      clock_buffer $output $sinks $split_name [mean_of $xs] [mean_of $ys]
      set driver [$block findInst $split_name]
      incr split
      incr count -1
    }
    for {set n 0} {$n < $count} {incr n} {
      pad_before $driver [next_free clock_leaf_pad_r]
      incr padded
    }
    incr moved
  }
  puts $log [format "%d leaves moved later: %d split from their drivers, %d buffers in front" $moved $split $padded]
}

# The top's whole tree moves as one, by buffers in front of its root delay, where its sinks' mean lies more than half a
# buffer before the middle of the tiles' flop arrivals. On global-route parasitics the tiles' pins read about 60 ps
# later than in the tree builder's placement estimate, and in run 13's balancing session 768 leaves needed 1,208
# buffers between them to follow. Each buffer is routed and measured before the next.
proc shift_top_tree {log} {
  set block [ord::get_db_block]
  set root [$block findInst clock_root_delay_0]
  if {$root eq "NULL"} {
    puts $log "the top's tree has no root delay buffer to shift it by"
    return
  }
  lassign [tile_insertion] tile_min tile_max
  set step 25.0
  set last ""
  foreach pass {1 2 3 4 5} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name == vbp_tile"] -filter "name == clk"]
    set pin_arrival [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
    set middle [expr {$pin_arrival + ($tile_min + $tile_max) / 2.0}]
    set times {}
    dict for {name terms} [leaf_groups] {
      if {[clock_source [[lindex $terms 0] getNet]] ne "clk"} continue
      foreach term $terms {
        if {![string match "DLL*" [[[$term getInst] getMaster] getName]]} { lappend times [pin_arrival $term] }
      }
    }
    set mean [mean_of $times]
    set most [tcl::mathfunc::max {*}$times]
    if {$last ne ""} { set step [expr {max(5.0, $mean - $last)}] }
    puts $log [format "pass %d: the top's registers at a mean of %.1f ps and up to %.1f ps, the tiles' middle %.1f ps" \
      $pass $mean $most $middle]
    if {$pass == 5 || $middle - $mean < $step / 2.0 || $most + $step > $middle + $::env(CLOCK_WINDOW) / 2.0} break
    set last $mean
    set name [next_free clock_root_pad_]
    global_route -start_incremental
    pad_before $root $name
    global_route -end_incremental
    estimate_parasitics -global_routing
    set root [$block findInst $name]
  }
}

# Registers whose clock pin is slower than CLOCK_ROUTED_SLEW on global-route parasitics get a buffer of their own
# beside them, on the net that feeds their leaf driver. Run 9's lockup latch read 84 ps there, 75 ps extracted at SS
# and 69 ps at TT against sign-off's 60 ps.
proc split_slow_routed {log} {
  split_slow_pins $::env(CLOCK_ROUTED_SLEW) clock_sink_drive_r $log
}

# Register clock pins slower than the threshold on the present parasitics, in clusters within 15 um of a cluster's
# first pin, each on a buffer of its own. Beside a leaf buffer the new one hangs on the same net, so that the moved pins
# keep their stage count; behind a clock gate it goes between the gate and the pins.
proc split_slow_pins {threshold prefix log} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set split 0
  dict for {name terms} [leaf_groups] {
    set slow [lmap term $terms { if {[pin_slew $term] > $threshold} { set term } else continue }]
    if {![llength $slow]} continue
    set driver [$block findInst $name]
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
      set worst [tcl::mathfunc::max {*}[lmap term $cluster { pin_slew $term }]]
      if {[regexp {^BUF} [[$driver getMaster] getName]]} {
        set parent [[$driver findITerm A] getNet]
        $parent setDoNotTouch 0
        foreach term $cluster { $term disconnect }
        set output [trunk_buffer $prefix$split BUFx4_ASAP7_75t_L [mean_of $xs] [mean_of $ys] $parent]
        foreach term $cluster { $term connect $output }
      } else {
        buffer_before [[lindex $cluster 0] getNet] $cluster $prefix$split BUFx4_ASAP7_75t_L [mean_of $xs] [mean_of $ys]
      }
      puts $log [format "%d clock pins of %s's net up to %.1f ps, such as %s, on %s%d" [llength $cluster] \
        $name $worst [[[lindex $cluster 0] getInst] getName] $prefix $split]
      incr split
    }
  }
}

# the clock port's sinks on the top and the tiles' flops as the tile's SS view places them behind their pins
proc report_sinks {log} {
  set block [ord::get_db_block]
  lassign [tile_insertion] tile_min tile_max
  set times {}
  set srams {}
  dict for {name terms} [leaf_groups] {
    if {[clock_source [[lindex $terms 0] getNet]] ne "clk"} continue
    lappend times {*}[lmap term $terms { pin_arrival $term }]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} { lappend srams [pin_arrival [$inst findITerm clk]] }
  }
  set pins [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == vbp_tile"] -filter "name == clk"] {
    get_property $pin arrival_max_rise
  }]
  set least [expr {[tcl::mathfunc::min {*}$pins] + $tile_min}]
  set most [expr {[tcl::mathfunc::max {*}$pins] + $tile_max}]
  set all [concat $times $srams]
  lappend all $least $most
  puts $log [format "top registers %.1f to %.1f ps, SRAM pins %.1f to %.1f ps, tile flops %.1f to %.1f ps: %.1f ps in all" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$srams] \
    [tcl::mathfunc::max {*}$srams] $least $most [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]

  # the extremes by leaf driver
  set leaves {}
  dict for {name terms} [leaf_groups] {
    if {[clock_source [[lindex $terms 0] getNet]] ne "clk"} continue
    set arrivals [lmap term $terms { pin_arrival $term }]
    lappend leaves [list $name [llength $terms] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  foreach {label order index} {earliest -increasing 2 latest -decreasing 3} {
    foreach leaf [lrange [lsort -real $order -index $index $leaves] 0 4] {
      lassign $leaf name count first last
      puts $log [format "  %s: %s, %d registers, %.1f to %.1f ps" $label $name $count $first $last]
    }
  }
}

# Each SRAM's clock buffer stood beside its tap on the top's tree, up to 98 um from the SRAM's clock pin, so that the
# long wire was the SRAM's own leaf net, routed with the signals on M2 and M3: a first try of run 10 put the SRAM pins at
# 497.5 to 626.8 ps after global routing, against 521.6 to 582.7 ps in the session before. The buffer that drives the
# pin moves beside it, outside the SRAM's keep-out, and the long wire becomes a clock net between buffers, on M4 to M7.
proc move_sram_drivers {log} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
    set term [$inst findITerm clk]
    set driver [[[$term getNet] getFirstOutput] getInst]
    lassign [term_location $term] x y
    set box [$inst getBBox]
    set width [[$driver getMaster] getWidth]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set bx [expr {[$box xMin] - 3 * $dbu - $width}]
    } else {
      set bx [expr {[$box xMax] + 3 * $dbu}]
    }
    lassign [term_location [$driver findITerm Y]] ox oy
    $driver setLocation [expr {int($bx)}] [expr {int($y)}]
    $driver setPlacementStatus PLACED
    puts $log [format "%s moves beside %s's clock pin, from %.1f um away" [$driver getName] [$inst getName] \
      [expr {(abs($ox - $x) + abs($oy - $y)) / double($dbu)}]]
  }
}

# Lockup latches whose falling edge comes late move up the tree. Each cluster within 15 um gets a BUFx4 of its own
# beside it, hung as many buffers above its present driver as the lateness is worth, so that it skips that many
# stages. Only buffers are climbed, so no latch leaves its clock gate. In run 12 the latches' falling edges reached
# 517 to 542 ps (extracted, SS), the top's flops 446 to 500 ps, so the latches alone set the top's spread.
proc lead_latches {target log} {
  set block [ord::get_db_block]
  set step $::env(LEAF_STEP)
  set late {}
  dict for {name terms} [leaf_groups] {
    if {[clock_source [[lindex $terms 0] getNet]] ne "clk"} continue
    foreach term $terms {
      if {![string match "DLL*" [[[$term getInst] getMaster] getName]]} continue
      set count [expr {min(2, int(floor(([pin_arrival $term] - $target) / $step + 0.5)))}]
      if {$count > 0} { dict lappend late $name [list $term $count] }
    }
  }
  set moved 0
  set buffers 0
  dict for {name entries} $late {
    while {[llength $entries]} {
      lassign [term_location [lindex $entries 0 0]] x0 y0
      set cluster {}
      set rest {}
      foreach entry $entries {
        lassign [term_location [lindex $entry 0]] x y
        if {abs($x - $x0) + abs($y - $y0) < 15 * [[ord::get_db_tech] getDbUnitsPerMicron]} {
          lappend cluster $entry
        } else {
          lappend rest $entry
        }
      }
      set entries $rest
      set count [tcl::mathfunc::min {*}[lmap entry $cluster { lindex $entry 1 }]]
      set terms [lmap entry $cluster { lindex $entry 0 }]

      # Climb count + 1 buffers from the latches' net, but not to a net so early that the latches would land before
      # the window: the edge there, plus the latches' fall lag and a BUFx4, estimates their new arrival.
      set net [[lindex $terms 0] getNet]
      set term [lindex $terms 0]
      set lag [expr {[pin_arrival $term] - [get_property [get_pins "[[$term getInst] getName]/CLK"] arrival_max_rise]}]
      set climbed 0
      while {$climbed <= $count} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match "BUF*" [[$driver getMaster] getName]]} break
        set above [[$driver findITerm A] getNet]
        if {[$above getFirstOutput] eq "NULL"} break
        if {$climbed >= 1} {
          set source [[$above getFirstOutput] getInst]
          set output [$source findITerm [expr {[string match "ICG*" [[$source getMaster] getName]] ? "GCLK" : "Y"}]]
          if {[pin_arrival $output] + $lag + 20.0 < $target - $::env(CLOCK_WINDOW) / 2.0} break
        }
        set net $above
        incr climbed
      }
      if {$climbed < 2} {
        puts $log [format "%d latches such as %s stay on %s: no buffer above it to climb" [llength $terms] \
          [[[lindex $terms 0] getInst] getName] $name]
        continue
      }
      set before [tcl::mathfunc::max {*}[lmap term $terms { pin_arrival $term }]]
      set xs [lmap term $terms { lindex [term_location $term] 0 }]
      set ys [lmap term $terms { lindex [term_location $term] 1 }]
      $net setDoNotTouch 0
      set output [trunk_buffer [next_free clock_latch_drive_] BUFx4_ASAP7_75t_L [mean_of $xs] [mean_of $ys] $net]
      set old [[lindex $terms 0] getNet]
      foreach term $terms {
        $term disconnect
        $term connect $output
      }
      if {![llength [input_loads $old]] && [$block findInst $name] ne "NULL"} {
        odb::dbInst_destroy [$block findInst $name]
        odb::dbNet_destroy $old
      }
      puts $log [format "%d latches such as %s, up to %.1f ps, %d stages up from %s" [llength $terms] \
        [[[lindex $terms 0] getInst] getName] $before [expr {$climbed - 1}] $name]
      incr moved [llength $terms]
      incr buffers
    }
  }
  puts $log [format "%d latches moved up the tree on %d buffers, aimed at %.1f ps" $moved $buffers $target]
}

# Delay buffers of the tree builder and leaf pads of the placed tree whose whole subtree comes late on global-route
# parasitics, against the median of the top's registers, are taken out, a buffer a path each round. In run 13 the
# arbiter's return-bank leaves, padded on placement estimates, came 97 ps after the registers' mean.
proc unpad_late {log} {
  set block [ord::get_db_block]
  set window [expr {$::env(CLOCK_WINDOW) / 2.0}]
  set removed 0
  foreach round {1 2} {
    set times {}
    dict for {name terms} [leaf_groups] {
      if {[clock_source [[lindex $terms 0] getNet]] ne "clk"} continue
      foreach term $terms {
        if {![string match "DLL*" [[[$term getInst] getMaster] getName]]} { lappend times [pin_arrival $term] }
      }
    }
    set target [lindex [lsort -real $times] [expr {[llength $times] / 2}]]
    set candidates {}
    foreach inst [$block getInsts] {
      if {![regexp {(^|/)delaybuf_|^clock_leaf_pad_} [$inst getName]]} continue
      if {[clock_source [[$inst findITerm A] getNet]] ne "clk"} continue
      lappend candidates [list [pin_arrival [$inst findITerm A]] $inst]
    }
    set moved {}
    set taken 0
    foreach candidate [lsort -real -index 0 $candidates] {
      set inst [lindex $candidate 1]
      set output [[$inst findITerm Y] getNet]
      # a buffer that drives the trunk's own cells stays, since the trunk is balanced already
      if {[$output isDoNotTouch]} continue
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
      if {$mean - $target < $gain / 2.0 + 5.0 || $least - $gain < $target - $window} continue

      foreach term $sinks { dict set moved $term 1 }
      set name [$inst getName]
      set input [[$inst findITerm A] getNet]
      set loads [input_loads $output]
      $input setDoNotTouch 0
      odb::dbInst_destroy $inst
      foreach term $loads {
        $term disconnect
        $term connect $input
      }
      odb::dbNet_destroy $output
      puts $log [format "round %d: %s taken out, %d sinks at a mean of %.1f ps, %.1f ps earliest, %.1f ps a stage" \
        $round $name [llength $sinks] $mean $least $gain]
      incr taken
    }
    incr removed $taken
    if {!$taken} break
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  }
  puts $log [format "%d late delay buffers and pads taken out against the registers' median of %.1f ps" $removed $target]
}
