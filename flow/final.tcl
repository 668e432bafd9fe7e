source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/corners.tcl
# the routed database, or the last ECO's where the level has them, with the SLVT and RVT views that they swapped in
read_db $::env(BUILD)/$::env(FINAL_FROM).odb
if {[info exists ::env(VT_ECO)]} {
  foreach corner {ss ff} {
    foreach lib [concat $::env(SLVT_LIBS_[string toupper $corner]) $::env(RVT_LIBS_[string toupper $corner])] {
      read_liberty -corner $corner $lib
    }
  }
}
set reports $::env(BUILD)/reports
set start [clock seconds]
source $::env(PLATFORM_DIR)/setRC.tcl

# fill, then the supplies of the new cells
# a cell swapped to SLVT or RVT needs fill of its own implant beside it
set fill_cells $::env(FILL_CELLS)
if {[info exists ::env(VT_ECO)]} {
  lappend fill_cells {*}$::env(VT_FILL_CELLS)
}
filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose

# the database and DEF go out before extraction, which drops the router's patches
write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog -remove_cells [list {*}$fill_cells $::env(TAP_CELL)] $::env(BUILD)/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(BUILD)/final.spef
}

# The constraints resolve each port budget against the register nearest the mean clock arrival when they are read,
# so they follow the extracted parasitics: read on the bare netlist, the top's budgets counted from a lockup latch
# whose clock, once extracted, arrives 30 ps before the mean at SS and 23 ps at FF.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# extracted timing at both corners
source $::env(FLOW_DIR)/clock_report.tcl
clock_report final $reports
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
sta::redirect_string_begin
report_clock_skew -scenes ss
report_clock_skew -scenes ff
puts [string trim [read [set handle [open $reports/final_clock.txt]]]]
close $handle
puts "electrical violators [llength [regexp -all -inline -line {VIOLATED} [read [set handle [open $reports/final_electrical.txt]]]]]"
close $handle
puts "wall [expr {[clock seconds] - $start}] s"
log_figures final_extracted [sta::redirect_string_end]
report_design_area
