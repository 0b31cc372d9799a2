# 1 GHz grade
# core clock
create_clock -name clk -period 1000 [get_ports clk]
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

# scan shift off
set_case_analysis 0 [get_ports scan_en]

# test mode off
set_case_analysis 0 [get_ports test_mode]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# every port runs register to register between the top and the tile, with one
# register at each end. of the 1,000 ps period, the top gets 60% (600 ps) of an
# input crossing (its register, the channel and the tile's pin row), and the tile
# the other 40%, less uncertainty, from its pin to the input register. drain and
# write-back outputs leave from registers next to the accumulator macros and run
# down the spine, so an output crossing is split evenly.
source /opt/signoff/sdc.tcl
set period 1000
set input_budget [expr {round(0.60 * $period)}]
set output_budget [expr {round(0.50 * $period)}]
set core [at_mean_arrival clk]
set data_inputs [get_ports {rst_n bc_* wt_we dr_req dr_row[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set data_outputs [get_ports {wb_done dr_valid dr_data[*] scan_out[*]}]
set_input_delay {*}$core -max $input_budget [concat $data_inputs $scan_inputs]

# Earliest inputs. Every data input leaves a register of the top's u_bcast
# and passes its clock-to-output delay and an inverter or buffer before the
# pin. The scan inputs come from the top's scan ports, whose minimum delay is 0
# at the mean clock arrival, through the port buffers. In the routed cluster
# of base revision 2 at FF, read at the top's driving cell and against the mean
# clock arrival at each tile copy's own registers, no data input arrived
# earlier than 20.1 ps after that mean (u_tile1/bc_data[1]) and no scan input
# earlier than 7.4 ps (u_tile0/scan_in[1]). The minimum delays keep 10 ps of that
# for changes to the top's clock tree and placement, and never go below 0.
# Flat hold at FF in both modes proves them.
set_input_delay {*}$core -min 10 $data_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $output_budget $data_outputs
set_output_delay {*}$core -min 0 $data_outputs
