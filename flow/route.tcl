source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD)/5_1_grt.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)

set reports $::env(BUILD)/reports
set start [clock seconds]

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_propagated_clock [all_clocks]
if {![grt::have_routes]} { error "5_1_grt.odb holds no global routes" }

# the router's report is written every DRC_REPORT_STEP iterations, so that a slow run shows its violations by rule
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1 -drc_report_iter_step $::env(DRC_REPORT_STEP)
# ASAP7 carries no antenna rules, so this check is expected to find nothing
set antennas [check_antennas -report_file $reports/5_2_antenna.rpt]

estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/5_2_route_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/5_2_route_hold.txt
sta::redirect_string_begin
puts "antenna violations $antennas"
report_design_area
puts "wall [expr {[clock seconds] - $start}] s"
log_figures detailed_route [sta::redirect_string_end]

write_db $::env(BUILD)/5_route.odb
