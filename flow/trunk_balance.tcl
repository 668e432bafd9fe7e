source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD)/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_propagated_clock [all_clocks]

# The tile clock pins are balanced on global-route parasitics in a session of their own, since repair after a new
# route of the added buffers stopped with EST-0104 (inconsistent parasitics state).
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
estimate_parasitics -global_routing

source $::env(FLOW_DIR)/sram_clocks.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
set log [open $::env(BUILD)/reports/5_1_grt_trunk.txt w]
balance_trunk $log
close $log
write_db $::env(BUILD)/4_2_trunk.odb
