set period 1176

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls are held low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# band interfaces, registered on both sides of the tile edge
set band_inputs [get_ports {rst_n lane_* op_* cfg_* arb_stall rsp_*}]
set band_outputs [get_ports {req_* llr_*}]
set_input_delay {*}$outside -max 450 $band_inputs
set_input_delay {*}$outside -min 0 $band_inputs
set_output_delay {*}$outside -max 450 $band_outputs
set_output_delay {*}$outside -min 0 $band_outputs

# test ports
set test_budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $test_budget [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
