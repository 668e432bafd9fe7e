source $::env(FLOW_DIR)/kit.tcl
read_db $::env(BUILD)/2_floorplan.odb
read_constraints $::env(SDC)
check_constraints

set reports $::env(BUILD)/reports
file mkdir $reports

# parasitics estimate and the layers repair may use
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)

# global placement, then a tie cell beside each constant load, since synthesis leaves one per module
set routability [expr {[info exists ::env(ROUTABILITY)] ? {-routability_driven} : {}}]
global_placement -density $::env(PLACE_DENSITY) -timing_driven {*}$routability -pad_left 1 -pad_right 1
foreach port $::env(TIE_PORTS) {
  repair_tie_fanout $port
}

# a buffer at every data port, so that the port's load and drive do not depend on the logic behind it
buffer_ports -inputs -outputs

# electrical repair, then legal rows. The test controls are freed while repairing, because case analysis
# would leave the scan enable and test mode nets unbuffered.
set test_ports [get_ports $::env(TEST_PORTS)]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
set_case_analysis 0 $test_ports

# buffers and tie cells added here join the supplies
global_connect
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
estimate_parasitics -placement

# placed timing at SS with ideal clocks
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
set summary [open $reports/3_place_summary.txt w]
puts $summary "wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $summary "tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
sta::redirect_string_begin
report_design_area
puts $summary "area [string trim [sta::redirect_string_end]]"
close $summary
report_wns
report_tns
report_design_area

write_db $::env(BUILD)/3_place.odb
