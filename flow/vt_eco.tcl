# ECO on the routed database by threshold voltage. ASAP7's SLVT and RVT cells have the LVT cells' footprint, pins and
# layout outside the implant, so a swap changes no wire: cells on the data paths that miss setup at SS, and the drivers
# of pins over their slew limit, become SLVT, and cells on paths within the hold margin at FF (45 ps from input ports)
# become RVT, timed on extracted parasitics at both corners. A hold path that holds no cell (a flop's output wired to
# the next flop's scan input) has its launching flop made RVT. Clock gates and latches keep their flavour, and of the
# clock tree's cells only the leaf drivers of the earliest registers change (to RVT, below), and those of launching
# flops where a hold path needs it, so the rest of the clock arrivals do not move.
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/corners.tcl
# the routed database, or the clock ECO's where the level has one
read_db $::env(BUILD)/$::env(VT_START).odb
read_lef $::env(SLVT_LEF)
read_lef $::env(RVT_LEF)
foreach corner {ss ff} {
  foreach lib [concat $::env(SLVT_LIBS_[string toupper $corner]) $::env(RVT_LIBS_[string toupper $corner])] {
    read_liberty -corner $corner $lib
  }
}
shift_scenes [concat $::env(SLVT_LIBS_SS) $::env(RVT_LIBS_SS)] [concat $::env(SLVT_LIBS_FF) $::env(RVT_LIBS_FF)]
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl

set reports $::env(BUILD)/reports
set start [clock seconds]
set log [open $reports/5_3_vt_eco.txt w]
fconfigure $log -buffering line

# the routed wires, extracted as the final stage extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/5_3_vt_eco.spef
foreach corner {ss ff ss_shift ff_shift} {
  read_spef -corner $corner $::env(BUILD)/5_3_vt_eco.spef
}
# The constraints follow the parasitics, as in sign-off's timing: each port budget counts from the register whose clock
# arrives nearest the mean when the constraints are read, and before extraction that choice rests on unwired arrivals.
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

proc slacks {} {
  return "[corner_slack ss max], [corner_slack ff min]"
}

# the twin of a cell (an OpenSTA instance) in another flavour (SL or R), or "" for one that keeps its flavour
proc twin {inst {flavour SL}} {
  set master [get_property $inst ref_name]
  if {[regexp {^(DFF|SDF|DLL|ICG|TAP|FILL|DECAP|TIE)} $master]} { return "" }
  if {[regexp {^(clkbuf_|delaybuf_|clock_|tile_clock_|sram_clock_|clkload)} [get_full_name $inst]]} { return "" }
  if {![regsub {_ASAP7_75t_L$} $master "_ASAP7_75t_$flavour" other]} { return "" }
  if {[[ord::get_db] findMaster $other] eq "NULL"} { return "" }
  return $other
}

set swapped {}
proc swap {inst reason {flavour SL}} {
  set other [twin $inst $flavour]
  set name [get_full_name $inst]
  if {$other eq "" || [dict exists $::swapped $name]} { return 0 }
  dict set ::swapped $name [list [get_property $inst ref_name] $reason $inst]
  replace_cell $inst $other
  return 1
}

proc reason_of {inst} {
  if {$inst eq ""} { return "" }
  set name [get_full_name $inst]
  if {![dict exists $::swapped $name]} { return "" }
  return [lindex [dict get $::swapped $name] 1]
}

proc undo {inst} {
  set name [get_full_name $inst]
  if {![dict exists $::swapped $name]} { return 0 }
  replace_cell $inst [lindex [dict get $::swapped $name] 0]
  dict unset ::swapped $name
  return 1
}

# 1 when a path's data part starts at an input port, and not at a register
proc starts_at_port {path_end} {
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[$pin is_top_level_port]} { return 1 }
    set master [get_property [$pin instance] ref_name]
    if {[regexp {^(DFF|SDF|DLL|ICG)} $master] || ![[[ord::get_db] findMaster $master] isCore]} { return 0 }
  }
  return 0
}

# the cells of a path's data part: from its endpoint back to the launching register or port
proc data_cells {path_end} {
  set cells {}
  set first 1
  foreach pin [[$path_end path] pins] {
    if {$first} {
      set first 0
      continue
    }
    if {[$pin is_top_level_port]} break
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    if {[regexp {^(DFF|SDF|DLL|ICG)} $master] || ![[[ord::get_db] findMaster $master] isCore]} break
    lappend cells $inst
  }
  return [lsort -unique $cells]
}

puts $log "before: [slacks]"

# cells that sign-off's timing names, with their reasons, where the flow's own port budgets differ from sign-off's
if {[info exists ::env(VT_LISTED)]} {
  set listed [open $::env(VT_LISTED)]
  foreach line [split [read $listed] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set name [lindex $line 0]
    set cell [get_cells $name]
    if {$cell eq "" || ![swap $cell setup]} { error "vt_eco: listed cell $name can't swap to SLVT" }
    puts $log "listed: $name to SLVT"
  }
  close $listed
}
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_vt_eco_electrical_before.txt

# Clock leaves by threshold voltage. The flat clock script (scripts/clock_tree.tcl) measured top run 11 from 437.8 ps at
# the top's earliest register to 546.0 ps at the tiles' latest flop, 8.2 ps over the skew limit, and the registers
# under 446 ps hung on four leaf drivers of three to seven registers each: the arbiter's slot requests, the reset
# synchronizers and holds, and the configuration unit's handshake. The RVT twin of a leaf buffer has its footprint,
# pins and wires and is about 12 ps slower at SS there, which moves those registers without a new cell or wire. A leaf
# driver of clk (register or SRAM clock pins) whose earliest sink arrives more than VT_CLOCK_SKEW ps before the tiles'
# latest flop (late, SS, on this session's extraction: the latest tile pin plus the top of the insertion range in the
# tile's SS view) becomes RVT.
source $::env(FLOW_DIR)/sram_clocks.tcl
proc clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "u_ring*" [$inst getName]]} continue
    if {[regexp {^(DFF|SDF|DLL|DHL)} $master]} {
      set term [$inst findITerm CLK]
    } elseif {[string match "fakeram7_*" $master]} {
      set term [$inst findITerm clk]
    } else continue
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL" || [clock_source [$term getNet]] ne "clk"} continue
    set pin [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
    dict lappend leaves [[$driver getInst] getName] [get_property $pin arrival_max_rise]
  }
  return $leaves
}
if {[info exists ::env(VT_CLOCK_SKEW)] && $::env(VT_CLOCK_SKEW) ne ""} {
  # arrivals come in the timer's unit, ps
  lassign [tile_insertion] tile_min tile_max
  set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == vbp_tile"] -filter "name == clk"]
  set latest [expr {[tcl::mathfunc::max {*}[lmap pin $tile_pins { get_property $pin arrival_max_rise }]] + $tile_max}]
  set floor [expr {$latest - $::env(VT_CLOCK_SKEW)}]
  puts $log [format "clock: tiles' latest flop %.1f ps, floor %.1f ps" $latest $floor]
  set early {}
  set order {}
  dict for {name times} [clock_leaves] {
    set earliest [tcl::mathfunc::min {*}$times]
    lappend order [list $earliest $name [llength $times]]
    if {$earliest < $floor} { dict set early $name [list $earliest [llength $times]] }
  }
  foreach entry [lrange [lsort -real -index 0 $order] 0 7] {
    lassign $entry earliest name count
    puts $log [format "clock leaf %s (%d sinks): earliest sink %.1f ps" $name $count $earliest]
  }
  dict for {name entry} $early {
    set inst [get_cells $name]
    if {$inst eq ""} { error "vt_eco: no clock leaf driver $name" }
    set master [get_property $inst ref_name]
    if {![regsub {_ASAP7_75t_L$} $master "_ASAP7_75t_R" other] || [[ord::get_db] findMaster $other] eq "NULL"} {
      error "vt_eco: clock leaf driver $name ($master) has no RVT twin"
    }
    dict set swapped $name [list $master clock $inst]
    replace_cell $inst $other
  }
  set after [clock_leaves]
  dict for {name entry} $early {
    lassign $entry earliest count
    puts $log [format "clock leaf %s (%d sinks) to RVT: earliest sink %.1f ps, now %.1f ps" $name $count \
      $earliest [tcl::mathfunc::min {*}[dict get $after $name]]]
  }
  puts $log [format "clock: %d leaf drivers under the floor of %.1f ps to RVT; %s" [dict size $early] $floor [slacks]]
}

# Paths that miss setup at SS, and paths from input ports within the port margin: sign-off measures the ports' budgets
# from another register, and on top run 9 a port path at 0 ps here missed by 3.2 ps there.
set port_margin [expr {[info exists ::env(VT_PORT_SETUP_MARGIN)] ? $::env(VT_PORT_SETUP_MARGIN) : 0}]
proc setup_ends {limit} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack] {
    if {[$path_end slack] < 0 || [starts_at_port $path_end]} { lappend ends $path_end }
  }
  return $ends
}

# setup: every cell on the data part of each such path, in rounds until none is left or none can swap
for {set round 1} {$round <= 8} {incr round} {
  set ends [setup_ends $port_margin]
  set count 0
  foreach path_end $ends {
    foreach inst [data_cells $path_end] {
      incr count [swap $inst setup]
    }
  }
  puts $log "setup round $round: [llength $ends] failing endpoints, $count cells swapped; [slacks]"
  if {$count == 0} break
}

# slew: the driver of each pin over its limit
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set count 0
foreach {-> name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    incr count [swap [get_cells -of_objects $driver] slew]
  }
}
puts $log "slew: $count drivers swapped; [slacks]"

# Hold at FF in each mode. An SLVT cell on a path that misses hold goes back to LVT. Then each LVT cell on a path
# with less than the hold margin becomes RVT, which is slower in the same footprint: sign-off times each corner alone
# and picks the ports' reference register at that corner, so its port budgets differ from the flow's by some ps.
# An RVT cell on a path that then misses setup at SS goes back.
# the register that launches a path, and the one that captures it, or "" for a port
proc launching_register {path_end} {
  # the path's pins run from its endpoint back through its data part, as in data_cells
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[$pin is_top_level_port]} { return "" }
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    if {[regexp {^(DFF|SDF)} $master]} { return $inst }
    if {[regexp {^(DLL|ICG)} $master] || ![[[ord::get_db] findMaster $master] isCore]} { return "" }
  }
  return ""
}
proc capturing_register {path_end} {
  set pin [$path_end pin]
  if {[$pin is_top_level_port]} { return "" }
  set inst [$pin instance]
  if {![regexp {^(DFF|SDF)} [get_property $inst ref_name]]} { return "" }
  return $inst
}
# the worst hold slack at FF of the paths to a pin, and to a register's data and scan inputs (1 s where none)
proc pin_hold_slack {pin} {
  set worst 1.0
  foreach path_end [find_timing_paths -path_delay min -scenes $::hold_scenes -to $pin -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return $worst
}
proc inputs_hold_slack {inst} {
  set worst 1.0
  foreach name {D SI} {
    set pin [$inst find_pin $name]
    if {$pin ne "NULL"} { set worst [expr {min($worst, [pin_hold_slack $pin])}] }
  }
  return $worst
}

# the buffer that drives a register's clock pin, or "" where it is another cell
proc clock_leaf_of {inst} {
  if {$inst eq ""} { return "" }
  set clock [$inst find_pin CLK]
  if {$clock eq "NULL" || [$clock net] eq "NULL"} { return "" }
  foreach pin [get_pins -of_objects [get_nets -of_objects $clock] -filter "direction == output"] {
    set driver [$pin instance]
    if {[regexp {^BUFx} [get_property $driver ref_name]]} { return $driver }
  }
  return ""
}
# the registers that a clock leaf driver feeds
proc leaf_registers {leaf} {
  set registers {}
  foreach output [get_pins -of_objects $leaf -filter "direction == output"] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set inst [$pin instance]
      if {[regexp {^(DFF|SDF)} [get_property $inst ref_name]]} { lappend registers $inst }
    }
  }
  return $registers
}

# a flop to its RVT twin, which has the same footprint and pins
proc swap_register {inst} {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {[dict exists $::swapped $name] || ![regsub {_ASAP7_75t_L$} $master "_ASAP7_75t_R" other]} { return 0 }
  if {[[ord::get_db] findMaster $other] eq "NULL"} { return 0 }
  dict set ::swapped $name [list $master launch $inst]
  replace_cell $inst $other
  return 1
}

proc hold_pass {mode scenes} {
  set ::hold_scenes $scenes
  set back 0
  foreach path_end [find_timing_paths -path_delay min -scenes $scenes -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    foreach inst [data_cells $path_end] {
      if {[reason_of $inst] in {setup slew}} {
        incr back [undo $inst]
      }
    }
  }
  set slow 0
  # Paths from input ports keep 45 ps, others the hold margin. Sign-off times each corner alone, so it measures the
  # ports' budgets from another register than this session does: on top run 8, port paths with 25 ps here missed
  # hold by 2.1 ps at sign-off's FF corner.
  set ends {}
  set from_ports {}
  foreach path_end [find_timing_paths -path_delay min -scenes $scenes -group_path_count 4000 -endpoint_path_count 1 \
    -slack_max 45] {
    set slack [$path_end slack]
    if {[starts_at_port $path_end]} {
      lappend from_ports $path_end
    } elseif {$slack < $::env(HOLD_MARGIN) * 1e-12} {
      lappend ends $path_end
    }
  }
  # paths that hold no cell, by endpoint pin and launching register, taken before any swap: a swap followed by a
  # timing query leaves the path objects behind
  set direct {}
  foreach path_end $ends {
    if {[llength [data_cells $path_end]]} continue
    set inst [launching_register $path_end]
    if {$inst ne ""} { lappend direct [list [$path_end pin] $inst] }
  }
  foreach path_end [concat $ends $from_ports] {
    foreach inst [data_cells $path_end] {
      incr slow [swap $inst hold R]
    }
  }
  # A path that holds no cell, such as a flop's output wired straight to the next flop's scan input, is slowed at its
  # launching register, whose RVT twin has the same footprint and a slower clock-to-output.
  # The RVT flop also needs more hold time at its own inputs, and a first trial on run 11 that swapped every such
  # launcher left the paths into them worse, so a swap stays only where its path gains and the paths into the flop
  # don't fall below zero or below what they had.
  set launchers 0
  foreach entry $direct {
    lassign $entry endpoint inst
    set path_before [pin_hold_slack $endpoint]
    set inputs_before [inputs_hold_slack $inst]
    if {![swap_register $inst]} continue
    set path_after [pin_hold_slack $endpoint]
    set inputs_after [inputs_hold_slack $inst]
    if {$path_after > $path_before && ($inputs_after >= 0 || $inputs_after >= $inputs_before)} {
      incr launchers
    } else {
      undo $inst
    }
  }
  # Where such a path still misses, the launching register's clock leaf driver becomes RVT, which delays the leaf's
  # registers by a few ps at FF, on the same terms: its path gains, and no path into the leaf's registers falls below
  # zero or below what it had.
  set leaves 0
  foreach entry $direct {
    lassign $entry endpoint inst
    set path_before [pin_hold_slack $endpoint]
    if {$path_before >= 0} continue
    set leaf [clock_leaf_of $inst]
    if {$leaf eq "" || [dict exists $::swapped [get_full_name $leaf]]} {
      puts $::log [format "  %s misses hold by %.1f ps; its launching register's clock leaf %s can't swap" \
        [get_full_name $endpoint] [expr {-$path_before * 1e12}] [expr {$leaf eq "" ? "(not a buffer)" : [get_full_name $leaf]}]]
      continue
    }
    set registers [leaf_registers $leaf]
    set inputs_before [tcl::mathfunc::min 1.0 {*}[lmap register $registers { inputs_hold_slack $register }]]
    set master [get_property $leaf ref_name]
    if {![regsub {_ASAP7_75t_L$} $master "_ASAP7_75t_R" other] || [[ord::get_db] findMaster $other] eq "NULL"} continue
    dict set ::swapped [get_full_name $leaf] [list $master leaf $leaf]
    replace_cell $leaf $other
    set path_after [pin_hold_slack $endpoint]
    set inputs_after [tcl::mathfunc::min 1.0 {*}[lmap register $registers { inputs_hold_slack $register }]]
    set kept [expr {$path_after > $path_before && ($inputs_after >= 0 || $inputs_after >= $inputs_before)}]
    puts $::log [format "  %s: clock leaf %s to RVT takes its path from %.1f to %.1f ps, the leaf's inputs from %.1f to %.1f ps: %s" \
      [get_full_name $endpoint] [get_full_name $leaf] [expr {$path_before * 1e12}] [expr {$path_after * 1e12}] \
      [expr {$inputs_before * 1e12}] [expr {$inputs_after * 1e12}] [expr {$kept ? "kept" : "taken back"}]]
    if {$kept} {
      incr leaves
    } else {
      undo $leaf
    }
  }
  set fast 0
  foreach path_end [setup_ends $::port_margin] {
    set registers [concat [launching_register $path_end] [capturing_register $path_end]]
    foreach inst [concat [data_cells $path_end] $registers [lmap register $registers { clock_leaf_of $register }]] {
      if {[reason_of $inst] in {hold launch leaf}} {
        incr fast [undo $inst]
      }
    }
  }
  puts $::log "hold in $mode: $back SLVT swaps taken back, [llength $ends] endpoints under the margin and\
    [llength $from_ports] port paths under 45 ps, $slow cells, $launchers launching registers and $leaves of their\
    clock leaf drivers to RVT, $fast of them back for setup; [slacks]"
}

# the shift pass times both modes, so that its swaps keep the functional paths above the margin too
hold_pass func ff
read_shift_constraints
hold_pass shift {ff ff_shift}

report_checks -path_delay max -scenes ss -group_path_count 10 -digits 1 > $reports/5_3_vt_eco_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $reports/5_3_vt_eco_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_vt_eco_electrical.txt
set by_reason {}
dict for {name entry} $swapped { dict incr by_reason [lindex $entry 1] }
puts $log "after: [slacks], worst hold [format %.1f [expr {[sta::worst_slack_scene [sta::find_scene ff_shift] min] * 1e12}]] ps at FF in shift"
puts $log "swapped: [dict size $swapped] cells, by reason ($by_reason); setup and slew to SLVT, hold to RVT"
foreach name [lsort [dict keys $swapped]] {
  puts $log "  $name [lindex [dict get $swapped $name] 0] [lindex [dict get $swapped $name] 1]"
}
close $log
sta::redirect_string_begin
puts [exec head -20 $reports/5_3_vt_eco.txt]
report_design_area
puts "wall [expr {[clock seconds] - $start}] s"
log_figures vt_eco [sta::redirect_string_end]

# Extraction drops the router's patches from the database in memory, so the swaps go to a list, and a second session
# applies them to the routed database (flow/vt_swap.tcl).
set swaps [open $::env(BUILD)/5_3_vt_eco.swaps w]
dict for {name entry} $swapped {
  puts $swaps "$name [get_property [lindex $entry 2] ref_name]"
}
close $swaps
