# Macro clock pins at the top. The tiles' flops sit about 300 ps behind their clock pin, and the tree builder would
# balance that by delaying every other sink, which puts the top's flops near 750 ps. So the tile and SRAM clock pins
# are taken off before the tree is built. The tiles then get a trunk of their own from the clock port, the top's tree is
# delayed at its root to the tiles' flops, and each SRAM is hung on a nearby ungated net of that tree and padded to a
# set lead before the flops' mean arrival.

proc detach_clocks {masters} {
  set ::detached_clocks {}
  set ::tile_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $masters} continue
    set term [$inst findITerm clk]
    if {$master eq "vbp_tile"} {
      lappend ::tile_clocks $term
    } else {
      lappend ::detached_clocks $term
    }
    $term disconnect
  }
  puts "macro clocks: [llength $::tile_clocks] tile and [llength $::detached_clocks] SRAM pins taken off the tree"
}

proc term_location {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc top_flop_clocks {} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_clock"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in {vbp_tile fakeram7_256x32}} continue
    # the ring node and its reset are the ring_clk domain
    if {[string match "u_ring*" [get_full_name $cell]]} continue
    lappend pins $pin
  }
  return $pins
}

# a cell at a legal spot near (x, y), moved to the nearest side of any macro that covers it
proc free_spot {x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [expr {3 * $dbu}]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      set sides [list [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
        [list [expr {[$box xMax] + $margin - $x}] [expr {[$box xMax] + $margin}] $y] \
        [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
        [list [expr {[$box yMax] + $margin - $y}] $x [expr {[$box yMax] + $margin}]]]
      # beside a tile only in the band, since the channels between tiles have no rows
      if {[$box getDX] > 20 * $dbu} {
        set sides [lrange $sides 2 3]
      }
      lassign [lindex [lsort -real -index 0 $sides] 0] shift x y
    }
  }
  return [list $x $y]
}

proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [free_spot $x $y] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# a buffer between a net and some of its loads, placed at (x, y)
proc buffer_before {net loads name master x y} {
  set output [trunk_buffer $name $master $x $y $net]
  foreach term $loads {
    $term disconnect
    $term connect $output
  }
  return $output
}

# the clock port that a net's driver chain starts from, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match "ICG*" [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the tap whose arrival, with 1.5 ps a um of wire to (x, y) and 30 ps for a buffer, comes nearest the aim, with a small
# weight on distance
proc sram_tap {taps x y aim dbu} {
  set best ""
  set error 1e18
  dict for {name tap} $taps {
    lassign $tap tx ty arrival
    set um [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}]
    set here [expr {abs($arrival + 1.5 * $um + 30.0 - $aim) + 0.2 * $um}]
    if {$here < $error} {
      set error $here
      set best $name
    }
  }
  if {$best eq ""} {
    error "macro clocks: no ungated clock net to hang an SRAM on"
  }
  return $best
}

# the insertion range of the tile's flops behind its clock pin, from the tile's SS timing view (ps)
proc tile_insertion {} {
  set view [lsearch -inline -glob $::env(LIBS_SS) */vbp_tile_SS.lib]
  if {$view eq ""} {
    error "macro clocks: no SS timing view of the tile"
  }
  set internal [open $view]
  set text [read $internal]
  close $internal
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_min] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_max]} {
    error "macro clocks: the tile's view has no clock tree path"
  }
  return [list $tile_min $tile_max]
}

proc attach_clocks {reports} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set log [open $reports/4_cts_macro_clocks.txt w]

  # tile trunk: the port, a chain to the middle of the band, then a balanced split to the four tile pairs and a tap
  # beside each tile's pin. Lanes l and l + 4 face each other across the band.
  set port [$block findBTerm clk]
  set root [$port getNet]
  lassign [term_location [lindex [$port getBPins] 0]] px py
  set pairs {}
  foreach term $::tile_clocks {
    set lane [regsub {^u_tile} [[$term getInst] getName] ""]
    dict lappend pairs [expr {$lane % 4}] $term
  }
  set band [expr {[[$block getDieArea] dy] / 2}]
  set columns {}
  dict for {pair terms} $pairs {
    set sum 0
    foreach term $terms {
      set sum [expr {$sum + [lindex [term_location $term] 0]}]
    }
    dict set columns $pair [expr {$sum / [llength $terms]}]
  }
  set west [expr {([dict get $columns 0] + [dict get $columns 1]) / 2}]
  set east [expr {([dict get $columns 2] + [dict get $columns 3]) / 2}]
  set middle [expr {($west + $east) / 2}]

  # A strong buffer at the port takes every load, so that the port's driver sees a short net. The clock pin sits in
  # the channel between two tiles, which has no rows, so the buffer goes to the nearest edge of the band.
  set tile_height [[[[lindex $::tile_clocks 0] getInst] getMaster] getHeight]
  set low [expr {$tile_height + 3.0 * $dbu}]
  set high [expr {[[$block getDieArea] dy] - $tile_height - 3.0 * $dbu}]
  set loads [$root getITerms]
  set net [trunk_buffer clock_root BUFx24_ASAP7_75t_L $px [expr {min(max($py, $low), $high)}] $root]
  foreach term $loads {
    $term disconnect
    $term connect $net
  }
  set root $net

  # a chain to the middle of the band only where the port is far from it
  set step [expr {70.0 * $dbu}]
  set count [expr {int(ceil(abs($middle - $px) / $step)) - 1}]
  for {set n 1} {$n <= $count} {incr n} {
    set x [expr {$px + ($middle - $px) * $n / ($count + 1)}]
    set y [expr {$py + ($band - $py) * $n / ($count + 1)}]
    set net [trunk_buffer tile_clock_trunk_$n BUFx24_ASAP7_75t_L $x $y $net]
  }
  # The halves split from a buffer in the middle of the band. Run 9 split them at the root, at the band's north edge,
  # and global routing took that net down to M2 and M3 on a detour to the west half, 50 ps slower than the east.
  set net [trunk_buffer tile_clock_split BUFx24_ASAP7_75t_L $middle $band $net]
  foreach {side x pair_a pair_b} [list west $west 0 1 east $east 2 3] {
    set half [trunk_buffer tile_clock_$side BUFx24_ASAP7_75t_L $x $band $net]
    foreach pair [list $pair_a $pair_b] {
      set column [trunk_buffer tile_clock_pair_$pair BUFx16f_ASAP7_75t_L [dict get $columns $pair] $band $half]
      foreach term [dict get $pairs $pair] {
        $term connect $column
      }
    }
  }
  # The trunk's nets in the band carry a non-default rule of 0.048 um spacing on M4 to M7 (twice the default on M4
  # and M5), which keeps global routing on those layers. Without a rule, run 9's root net and, in a trial, the split net
  # went down to M2 and M3 for much of their length, and one half arrived up to 50 ps after the other. A rule of double
  # width did the same at global route, but 0.048 um is not in the width tables of M4 to M7 (0.024, 0.12, ... on M4 and
  # M5; 0.032, 0.16, ... on M6 and M7), and run 10's detailed routing was left with 57 rect-only violations on those
  # wires. The pairs' nets to the tile pins keep the default rule: with a wide rule, global routing had not cleared its
  # overflow after 25 extra iterations.
  create_ndr -name tile_trunk -spacing {M4:M7 0.048}
  foreach trunk [$block getNets] {
    if {[regexp {^(clock_root|tile_clock_).*_clk$} [$trunk getName]] && ![string match "tile_clock_pair_*" [$trunk getName]]} {
      assign_ndr -ndr tile_trunk -net [$trunk getName]
    }
  }

  estimate_parasitics -placement
  set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == vbp_tile"] -filter "name == clk"]
  set pin_mean [mean_arrival $tile_pins]
  foreach pin $tile_pins {
    puts $log [format "tile pin %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }

  # The top's flops go to the tiles' mean flop arrival, which is the pin's plus the middle of the insertion range
  # that the tile's timing view gives. A BUFx4 on a short net adds about 18 ps at SS.
  lassign [tile_insertion] tile_min tile_max
  set target [expr {$pin_mean + ($tile_min + $tile_max) / 2}]
  puts $log [format "tile pins' mean %.1f ps, tile insertion %.1f to %.1f ps, target %.1f ps" $pin_mean $tile_min $tile_max $target]
  set flops [top_flop_clocks]
  set delayed 0
  # With leaf balancing the root stays short of the target, since early leaves can be padded and late ones not, and it
  # gets one buffer a pass at the step that the last one measured: with the trunk split off the root net, the top's
  # tree came out 37 ps faster than in run 9, and three buffers at once overshot by 26 ps, so that the leaf balancing
  # took delay buffers out of branches with 4,800 registers, and shift mode then needed 4,925 hold buffers (run 9: 310).
  set step 25.0
  foreach pass {1 2 3 4 5 6} {
    set mean [mean_arrival $flops]
    if {[info exists ::env(CLOCK_BALANCE)]} {
      set count [expr {min(1, max(0, int(floor(($target - $mean) / $step))))}]
    } else {
      set count [expr {max(0, int(round(($target - $mean) / 25.0)))}]
    }
    puts $log [format "pass %d: top flops' mean %.1f ps, %d root buffers" $pass $mean $count]

    # each new buffer goes between the root and everything on it but the trunk
    for {set n 0} {$n < $count} {incr n} {
      set loads {}
      foreach term [$root getITerms] {
        if {[$term isInputSignal] && ![string match "tile_clock_*" [[$term getInst] getName]]} {
          lappend loads $term
        }
      }
      lassign [term_location [$root getFirstOutput]] x y
      buffer_before $root $loads clock_root_delay_$delayed BUFx4_ASAP7_75t_L $x $y
      incr delayed
    }
    estimate_parasitics -placement
    if {$count} {
      set step [expr {max(10.0, ([mean_arrival $flops] - $mean) / $count)}]
    }
  }
  set top_mean [mean_arrival $flops]
  puts $log [format "top flops' mean %.1f ps after %d root buffers" $top_mean $delayed]
  if {[info exists ::env(CLOCK_BALANCE)]} {
    source $::env(FLOW_DIR)/clock_balance.tcl
    balance_leaves $target $log
    set top_mean [mean_arrival $flops]
    puts $log [format "top flops' mean %.1f ps after balancing" $top_mean]
  }

  # Each SRAM is clocked SRAM_CLOCK_LEAD before the top flops' mean. Its inputs need 50 ps of hold at every corner
  # and come from the arbiter's slot registers through a few gates, so an SRAM clocked with those registers needs about
  # four hold buffers an input, all at its pins; with the lead, setup on those paths still has several hundred ps.
  set lead $::env(SRAM_CLOCK_LEAD)
  set sram_target [expr {$top_mean - $lead}]
  puts $log [format "SRAM target %.1f ps, %.1f ps before the top flops' mean" $sram_target $lead]

  # Taps: nets of the tree on clk that no clock gate drives, through buffers only, since the ring node's gates are on
  # ring_clk, and their arrival at the driver's output
  set taps {}
  foreach net [$block getNets] {
    if {[string match "tile_clock_*" [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set trace $net
    set ungated 0
    for {set hops 0} {$hops < 64} {incr hops} {
      if {[llength [$trace getBTerms]]} {
        set ungated [expr {[[lindex [$trace getBTerms] 0] getName] eq "clk"}]
        break
      }
      set source [$trace getFirstOutput]
      if {$source eq "NULL" || ![regexp {^BUF} [[[$source getInst] getMaster] getName]]} break
      set trace [[[$source getInst] findITerm A] getNet]
      if {$trace eq "NULL"} break
    }
    if {!$ungated} continue
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    dict set taps [$net getName] [concat [term_location $driver] [get_property $pin arrival_max_rise]]
  }
  if {[dict size $taps] == 0} {
    error "macro clocks: no ungated clock net to hang the SRAMs on"
  }
  # Each SRAM gets a buffer of its own beside its tap's driver, since its clock pin loads 25 fF, as much as a leaf
  # net's flops together, and run 7's SRAMs hung straight on leaf nets slowed them and came 50 to 105 ps after the tap.
  # The tap is the one whose arrival, with 1.5 ps a um of wire and 30 ps for the buffer, comes nearest the target, and
  # an SRAM that then arrives more than 15 ps late moves to an earlier tap, twice.
  set drives {}
  foreach term $::detached_clocks {
    lassign [term_location $term] x y
    set tap [sram_tap $taps $x $y $sram_target $dbu]
    lassign [dict get $taps $tap] tx ty
    set name sram_clock_drive_[dict size $drives]
    $term connect [trunk_buffer $name BUFx4_ASAP7_75t_L $tx $ty [$block findNet $tap]]
    dict set drives $term [list $name $tap]
  }
  # two rounds of moves, each aiming as far below the current tap's estimate as the SRAM arrived after the target
  foreach round {1 2} {
    estimate_parasitics -placement
    foreach term $::detached_clocks {
      lassign [dict get $drives $term] name tap
      set arrival [get_property [get_pins "[[$term getInst] getName]/clk"] arrival_max_rise]
      if {$arrival > $sram_target + 15.0} {
        lassign [term_location $term] x y
        lassign [dict get $taps $tap] tx ty tap_arrival
        set predicted [expr {$tap_arrival + 1.5 * (abs($tx - $x) + abs($ty - $y)) / double($dbu) + 30.0}]
        set moved [sram_tap $taps $x $y [expr {$predicted - ($arrival - $sram_target)}] $dbu]
        if {$moved ne $tap} {
          set buffer [$block findInst $name]
          lassign [free_spot {*}[lrange [dict get $taps $moved] 0 1]] tx ty
          [$buffer findITerm A] disconnect
          [$buffer findITerm A] connect [$block findNet $moved]
          $buffer setLocation [expr {int($tx)}] [expr {int($ty)}]
          dict set drives $term [list $name $moved]
          puts $log [format "round %d: sram %s arrived at %.1f ps and moves from %s to %s" $round \
            [[$term getInst] getName] $arrival $tap $moved]
        }
      }
    }
  }
  dict for {term drive} $drives {
    lassign $drive name tap
    lassign [dict get $taps $tap] tx ty arrival
    lassign [term_location $term] x y
    puts $log [format "sram %s driven by %s on %s (%.1f ps, %.1f um away)" [[$term getInst] getName] $name $tap \
      $arrival [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}]]
  }
  # Padding buffers go between the SRAM's own buffer and the SRAM, beside the tap. A first pass adds half the estimate
  # with 25 ps a buffer, and the second measures what those added and adds what still fits below the target at that
  # rate.
  set padded 0
  estimate_parasitics -placement
  set before {}
  set added {}
  foreach term $::detached_clocks {
    set pin [get_pins "[[$term getInst] getName]/clk"]
    set arrival [get_property $pin arrival_max_rise]
    set count [expr {max(0, int(floor(($sram_target - $arrival) / 50.0)))}]
    dict set before $term $arrival
    dict set added $term $count
    lassign [dict get $taps [lindex [dict get $drives $term] 1]] x y
    for {set n 0} {$n < $count} {incr n} {
      buffer_before [$term getNet] [list $term] sram_clock_pad_$padded BUFx4_ASAP7_75t_L $x $y
      incr padded
    }
  }
  estimate_parasitics -placement
  foreach term $::detached_clocks {
    set pin [get_pins "[[$term getInst] getName]/clk"]
    set arrival [get_property $pin arrival_max_rise]
    set first [dict get $added $term]
    set step [expr {$first > 0 ? max(10.0, ($arrival - [dict get $before $term]) / $first) : 30.0}]
    set count [expr {max(0, int(floor(($sram_target - $arrival) / $step + 0.25)))}]
    lassign [dict get $taps [lindex [dict get $drives $term] 1]] x y
    for {set n 0} {$n < $count} {incr n} {
      buffer_before [$term getNet] [list $term] sram_clock_pad_$padded BUFx4_ASAP7_75t_L $x $y
      incr padded
    }
  }
  estimate_parasitics -placement
  foreach term $::detached_clocks {
    set pin [get_pins "[[$term getInst] getName]/clk"]
    puts $log [format "sram pin %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    if {[clock_source [$term getNet]] ne "clk"} {
      error "macro clocks: [[$term getInst] getName] is not clocked from clk"
    }
  }
  foreach term $::tile_clocks {
    if {[clock_source [$term getNet]] ne "clk"} {
      error "macro clocks: [[$term getInst] getName] is not clocked from clk"
    }
  }
  close $log

  # the trunk, the root delay and the padding are not the tree builder's, so repair must leave them alone, once
  # they are on the supplies
  global_connect
  foreach inst [$block getInsts] {
    if {[regexp {^(clock_root|tile_clock_|sram_clock_)} [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
          set_dont_touch [get_nets [[$term getNet] getName]]
        }
      }
    }
  }
  puts "macro clocks: tile trunk to [llength $tile_pins] pins at a mean of [format %.1f $pin_mean] ps,\
    $delayed root buffers, $padded SRAM padding buffers"
}
