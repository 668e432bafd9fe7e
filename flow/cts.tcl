source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD)/4_1_scan.odb
shift_scenes
read_constraints $::env(SDC)
check_constraints

set reports $::env(BUILD)/reports
file mkdir $reports
set start [clock seconds]

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)

# The platform's clock wire estimate is 51 ohm/um, while the trunks go on M5 at 19, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# SRAM clock pins off the macro tree while it is built
if {[info exists ::env(CTS_DETACH)]} {
  source $::env(FLOW_DIR)/sram_clocks.tcl
  detach_clocks $::env(CTS_DETACH)
}

# one tree through the root and configuration gates to the leaf gates
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/names.tcl
plain_names
if {[info exists ::env(CTS_DETACH)]} {
  attach_clocks $reports
}

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
if {[info exists ::env(CTS_TRIM)]} {
  source $::env(FLOW_DIR)/clock_trim.tcl
  trim_ungated $reports
}
if {[info exists ::env(CTS_BALANCE)]} {
  source $::env(FLOW_DIR)/clock_trim.tcl
  balance_block $reports
}
report_clock_skew -scenes ss > $reports/4_cts_skew_before_repair.txt

# slew and load first, with the test controls free as in placement so that the scan enable net is buffered
set test_ports [get_ports $::env(TEST_PORTS)]
unset_case_analysis $test_ports
set repair_args [expr {[info exists ::env(REPAIR_ARGS)] ? $::env(REPAIR_ARGS) : {}}]
repair_design {*}$repair_args
set_case_analysis 0 $test_ports

# Setup and hold at both corners in func, then hold in both modes once the shift constraints, whose own case analysis
# turns on the scan paths, are read into theirs. The delay cells are freed for hold alone.
repair_timing -setup -skip_last_gasp
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
read_shift_constraints
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_report.tcl
clock_report 4_cts $reports

report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt
sta::redirect_string_begin
report_design_area
report_clock_skew -scenes ss
report_clock_skew -scenes ff
puts [string trim [read [set handle [open $reports/4_cts_clock.txt]]]]
close $handle
puts "wall [expr {[clock seconds] - $start}] s"
log_figures cts [sta::redirect_string_end]
report_design_area

write_db $::env(BUILD)/4_cts.odb
