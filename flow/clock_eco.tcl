# Clock ECO on the routed database. Global route places the clock's arrivals on average (run 9: 33 ps late, sd 11 ps,
# against extraction) but not its extremes, which moved up to 88 ps a register, so the last tens of ps of the flat skew
# limit are balanced here on the extracted wires: leaves whose earliest register or SRAM pin lies more than
# CLOCK_ECO_WINDOW before the tiles' latest flop get buffers in front of their driver, and register clock pins slower
# than CLOCK_ECO_SLEW (SS, extracted) get a buffer of their own beside them. Only the new cells are legalized; the nets
# whose pins changed lose their wires and are routed again, incrementally in global route and then in detailed route.
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD)/5_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_propagated_clock [all_clocks]

set reports $::env(BUILD)/reports
set start [clock seconds]
set log [open $reports/5_2_clock_eco.txt w]
fconfigure $log -buffering line
source $::env(FLOW_DIR)/sram_clocks.tcl
source $::env(FLOW_DIR)/clock_balance.tcl

define_process_corner -ext_model_index 0 X
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(BUILD)/$name.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(BUILD)/$name.spef
  }
}

proc tile_pin_latest {} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == vbp_tile"] -filter "name == clk"]
  return [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
}

# the worst clock-pin slew of the top's registers, at SS on the present parasitics
proc worst_register_slew {} {
  set worst 0.0
  set name ""
  dict for {driver terms} [leaf_groups] {
    foreach term $terms {
      set slew [pin_slew $term]
      if {$slew > $worst} {
        set worst $slew
        set name [[$term getInst] getName]
      }
    }
  }
  return [format "%.1f ps at %s" $worst $name]
}

# every net's pins, by name, to find the nets that the edits touch
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap term [$net getITerms] {
      string cat [[$term getInst] getName] / [[$term getMTerm] getName]
    }]]
  }
  return $pins
}

extract 5_2_clock_eco_in
puts $log "extracted, before the ECO:"
report_sinks $log
report_trunk $log
puts $log "worst register clock slew [worst_register_slew] (SS)"
puts $log "[corner_slack ss max], [corner_slack ff min]"

# a routed database has no fill yet; a final one (such as a trial on an earlier run) loses it here
remove_fillers
set before [net_pins]
foreach inst [[ord::get_db_block] getInsts] { set old([$inst getName]) 1 }
global_route -start_incremental

# the edits
set ::trunk_cells {}
set ::env(CLOCK_WINDOW) $::env(CLOCK_ECO_WINDOW)
balance_routed [tile_pin_latest] $log
split_slow_pins $::env(CLOCK_ECO_SLEW) clock_sink_drive_e $log

# only the new cells are legalized
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists old([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# nets whose pins changed, and the new cells' nets, lose their wires
set after [net_pins]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend touched $name }
}
foreach inst [$block getInsts] {
  if {[info exists old([$inst getName])]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched [$net getName] }
  }
}
set touched [lsort -unique $touched]
set rewired 0
foreach name $touched {
  set net [$block findNet $name]
  $net setDoNotTouch 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts $log "[llength $touched] nets touched by the ECO, $rewired of them had wires"
global_route -end_incremental
# The router takes every net that keeps its wires as fixed in its first iterations, but its track assignment still
# lays wires along the guides of all nets, and a first trial on run 9's final database, with every net's guides kept,
# reached 608,024 violations at a fifth of the first iteration. Only the nets without wires keep their guides.
set kept 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
  } elseif {[llength [$net getGuides]]} {
    incr kept
  }
}
puts $log "$kept nets keep their guides for detailed routing"
detailed_route -output_drc $reports/5_2_clock_eco_drc.rpt -verbose 1
hold_trunk

extract 5_2_clock_eco
puts $log "extracted, after the ECO:"
report_sinks $log
report_trunk $log
puts $log "worst register clock slew [worst_register_slew] (SS)"
puts $log "[corner_slack ss max], [corner_slack ff min]"
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/5_2_clock_eco_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/5_2_clock_eco_hold.txt
puts $log "wall [expr {[clock seconds] - $start}] s"
close $log
sta::redirect_string_begin
puts [string trim [read [set handle [open $reports/5_2_clock_eco.txt]]]]
close $handle
log_figures clock_eco [sta::redirect_string_end]

write_db $::env(BUILD)/5_2_clock_eco.odb
