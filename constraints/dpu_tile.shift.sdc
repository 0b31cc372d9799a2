# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# both macros have a typical view only, so they take twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# every register on its chain
set_case_analysis 1 [get_ports scan_en]

# test mode on
set_case_analysis 1 [get_ports test_mode]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# shift ports
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set data_inputs [get_ports {rst_n bc_* wt_we dr_req dr_row[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set data_outputs [get_ports {wb_done dr_valid dr_data[*] scan_out[*]}]
set_input_delay {*}$core -max 5000 [concat $data_inputs $scan_inputs]

# the same top registers and scan ports drive the pins through the same cells
# and clock tree in shift, so the earliest inputs are the functional mode's
set_input_delay {*}$core -min 22 $data_inputs
set_input_delay {*}$core -min 5 $scan_inputs
set_output_delay {*}$core -max 5000 $data_outputs
set_output_delay {*}$core -min 0 $data_outputs
