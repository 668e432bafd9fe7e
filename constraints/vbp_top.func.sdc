set period 1176
set ring_period 10000

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM model has a typical view only, so its delays take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# test controls are held low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set clock_ports [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] $clock_ports]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# sample stream
set_input_delay {*}$core -max 530 [get_ports {sin_tvalid sin_tdata* sin_tlast}]
set_input_delay {*}$core -min 0 [get_ports {sin_tvalid sin_tdata* sin_tlast}]
set_output_delay {*}$core -max 530 [get_ports sin_tready]
set_output_delay {*}$core -min 0 [get_ports sin_tready]

# llr stream
set_input_delay {*}$core -max 590 [get_ports llr_tready]
set_input_delay {*}$core -min 0 [get_ports llr_tready]
set_output_delay {*}$core -max 590 [get_ports {llr_tvalid llr_tdata* llr_tkeep* llr_tlast}]
set_output_delay {*}$core -min 0 [get_ports {llr_tvalid llr_tdata* llr_tkeep* llr_tlast}]

# operation queue
set_input_delay {*}$core -max 470 [get_ports {opq_valid opq_data*}]
set_input_delay {*}$core -min 0 [get_ports {opq_valid opq_data*}]
set_output_delay {*}$core -max 470 [get_ports {opq_ready opq_idle}]
set_output_delay {*}$core -min 0 [get_ports {opq_ready opq_idle}]

# configuration ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# test ports
set test_budget [expr {0.4 * $period}]
set test_inputs [concat [get_ports {scan_en test_mode}] [delete_from_list [get_ports scan_in*] [get_ports {scan_in[0]}]]]
set test_outputs [delete_from_list [get_ports scan_out*] [get_ports {scan_out[0]}]]
set_input_delay {*}$core -max $test_budget $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max $test_budget $test_outputs
set_output_delay {*}$core -min 0 $test_outputs

# chain 0 holds the ring node's flops and shifts on ring_clk
set ring_test_budget [expr {0.4 * $ring_period}]
set_input_delay {*}$ring -max $ring_test_budget [get_ports {scan_in[0]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring -max $ring_test_budget [get_ports {scan_out[0]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[0]}]

# resets assert asynchronously and are released through a synchronizer in their own domain, so each port is
# bounded to one period of its clock and has no hold check
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# clk and ring_clk are asynchronous. Every crossing passes a two-stage synchronizer, so it is bounded to the
# shorter period and has no hold check.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The tiles' scan inputs are false in this mode. With scan_en held at 0 a tile's scan_in reaches only the SI pin of its
# chain's first flop (reports/scan_chains.txt of the tile), which the flop ignores while SE is 0, so the path carries no
# data that the function uses; sign-off's equivalence check of the tile, made with scan_en at 0, proves its outputs
# independent of scan_in. Where a lockup latch drives it, the path starts half a cycle early. The shift mode times these
# paths at its own period.
set_false_path -to [get_pins u_tile*/scan_in*]
