# ECO on the routed database by threshold voltage. ASAP7's SLVT and RVT cells have the LVT cells' footprint, pins and
# layout outside the implant, so a swap changes no wire: cells on the data paths that miss setup at SS, and the drivers
# of pins over their slew limit, become SLVT, and cells on paths within the hold margin at FF (45 ps from input ports)
# become RVT, timed on extracted parasitics at both corners. Clock tree cells, clock gates, flops and latches keep their
# flavour, so the clock arrivals do not move.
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
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set reports $::env(BUILD)/reports
set start [clock seconds]
set log [open $reports/5_3_vt_eco.txt w]
fconfigure $log -buffering line

# the routed wires, extracted as the final stage extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/5_3_vt_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(BUILD)/5_3_vt_eco.spef
}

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
proc hold_pass {mode} {
  set back 0
  foreach path_end [find_timing_paths -path_delay min -scenes ff -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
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
  foreach path_end [find_timing_paths -path_delay min -scenes ff -group_path_count 4000 -endpoint_path_count 1 \
    -slack_max 45] {
    set slack [$path_end slack]
    if {[starts_at_port $path_end]} {
      lappend from_ports $path_end
    } elseif {$slack < $::env(HOLD_MARGIN) * 1e-12} {
      lappend ends $path_end
    }
  }
  foreach path_end [concat $ends $from_ports] {
    foreach inst [data_cells $path_end] {
      incr slow [swap $inst hold R]
    }
  }
  set fast 0
  foreach path_end [setup_ends $::port_margin] {
    foreach inst [data_cells $path_end] {
      if {[reason_of $inst] eq "hold"} {
        incr fast [undo $inst]
      }
    }
  }
  puts $::log "hold in $mode: $back SLVT swaps taken back, [llength $ends] endpoints under the margin and\
    [llength $from_ports] port paths under 45 ps, $slow cells to RVT,\
    $fast of them back for setup; [slacks]"
}

# Once each: read_sdc adds to what is read, and an input delay against a reference pin can't be replaced, so the
# functional SDC read a second time would carry both reads' port budgets.
hold_pass func
read_constraints $::env(SHIFT_SDC)
hold_pass shift
read_constraints $::env(SDC)

report_checks -path_delay max -scenes ss -group_path_count 10 -digits 1 > $reports/5_3_vt_eco_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $reports/5_3_vt_eco_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_vt_eco_electrical.txt
set by_reason {}
dict for {name entry} $swapped { dict incr by_reason [lindex $entry 1] }
puts $log "after (functional SDC read a second time, so port budgets may count twice): [slacks]"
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
