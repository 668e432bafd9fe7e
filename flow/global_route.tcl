source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD)/$::env(GRT_START).odb
shift_scenes
set ::clock_tree_built 1
read_constraints $::env(SDC)

set reports $::env(BUILD)/reports
set start [clock seconds]

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
set_propagated_clock [all_clocks]

# global route
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $::env(BUILD)/route.guide -congestion_iterations 50 \
  -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# repair what the routed wires break, in the same order as after the tree
set test_ports [get_ports $::env(TEST_PORTS)]
global_route -start_incremental

# The clock's leaves are balanced again on this route, ahead of repair. Run 10's balancing session aimed its sinks
# within 85.3 ps (late, SS), and this stage's full route then spread them over 120.8 ps: the tile pins came 14 to 22 ps
# later, the SRAM pins up to 31 ps earlier. Repair and the incremental route below leave most clock nets as they are.
if {[info exists ::env(CLOCK_WINDOW)]} {
  source $::env(FLOW_DIR)/sram_clocks.tcl
  source $::env(FLOW_DIR)/clock_balance.tcl
  set ::trunk_cells {}
  # the resizer places what it inserts with the legalizer, which a first legalization sets up (without it, the
  # insertion stopped on a floating-point exception)
  detailed_placement
  set ::resizer_buffers 1
  set trunk_log [open $reports/5_1_grt_trunk.txt a]
  puts $trunk_log "global route stage:"
  report_sinks $trunk_log
  set pins [get_pins -of_objects [get_cells -filter "ref_name == vbp_tile"] -filter "name == clk"]
  balance_routed [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] $trunk_log
  close $trunk_log
}
unset_case_analysis $test_ports
set repair_args [expr {[info exists ::env(GRT_REPAIR_ARGS)] ? $::env(GRT_REPAIR_ARGS) : {}}]
repair_design {*}$repair_args
set_case_analysis 0 $test_ports
repair_timing -setup -skip_last_gasp
# Setup repair can clone a driver and leave the clone's net long: on top run 11 it cloned a clock gate's enable driver,
# whose 187 um net then had 346.5 ps of slew at sign-off. A level that names these arguments repairs design rules again
# after setup repair, with long wires broken, while the scan enable is still held.
if {[info exists ::env(GRT_REPAIR_AFTER_ARGS)]} {
  repair_design {*}$::env(GRT_REPAIR_AFTER_ARGS)
}
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
read_shift_constraints
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
set_dont_use $::env(HOLD_CELLS)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_incremental.rpt
if {[info exists ::env(CLOCK_WINDOW)]} {
  hold_trunk
}
source $::env(FLOW_DIR)/names.tcl
plain_names
global_connect
check_supplies
estimate_parasitics -global_routing
if {[info exists ::env(TRUNK_STEP)]} {
  source $::env(FLOW_DIR)/sram_clocks.tcl
  source $::env(FLOW_DIR)/clock_balance.tcl
  set trunk_log [open $reports/5_1_grt_trunk.txt a]
  report_trunk $trunk_log
  if {[info exists ::env(CLOCK_WINDOW)]} {
    report_sinks $trunk_log
  }
  close $trunk_log
}
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/5_1_grt_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/5_1_grt_hold.txt
log_figures global_route "wall [expr {[clock seconds] - $start}] s\n"

write_db $::env(BUILD)/5_1_grt.odb

