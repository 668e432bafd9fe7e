source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD)/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_propagated_clock [all_clocks]

# The clock is balanced on global-route parasitics in a session of its own, since repair after a new route of the
# added buffers stopped with EST-0104 (inconsistent parasitics state). Each round of edits is routed incrementally and
# measured again.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
estimate_parasitics -global_routing

source $::env(FLOW_DIR)/sram_clocks.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
set log [open $::env(BUILD)/reports/5_1_grt_trunk.txt w]
set ::trunk_cells {}

# the SRAMs' clock buffers beside their pins, the tile pairs to the latest, and slow register clock pins onto
# buffers of their own
global_route -start_incremental
move_sram_drivers $log
set latest [balance_trunk $log]
if {[info exists ::env(CLOCK_ROUTED_SLEW)]} {
  split_slow_routed $log
}
global_route -end_incremental
estimate_parasitics -global_routing
report_trunk $log

# the top's tree as one, then its leaves, against the tiles' flops
if {[info exists ::env(CLOCK_WINDOW)]} {
  global_route -start_incremental
  unpad_late $log
  global_route -end_incremental
  estimate_parasitics -global_routing
  shift_top_tree $log
  set pins [get_pins -of_objects [get_cells -filter "ref_name == vbp_tile"] -filter "name == clk"]
  set arrival [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
  lassign [tile_insertion] tile_min tile_max
  global_route -start_incremental
  balance_routed $arrival $log
  global_route -end_incremental
  estimate_parasitics -global_routing

  # then the lockup latches, against the same middle
  global_route -start_incremental
  lead_latches [expr {$arrival + ($tile_min + $tile_max) / 2.0}] $log
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_trunk $log
  report_sinks $log
}
close $log
hold_trunk
write_db $::env(BUILD)/4_2_trunk.odb
