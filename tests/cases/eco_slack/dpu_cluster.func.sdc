# the top's constraints with the core clock at 1000 ps, 176 ps short of the
# 1176 ps that release 1.4's top meets by about 152 ps, so setup is negative
# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register-port clock
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the buffer macros have a typical view only, so they take twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# scan shift off
set_case_analysis 0 [get_ports scan_en]

# reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
source /opt/signoff/sdc.tcl

# operand and result links
set core [at_mean_arrival clk]
set link_inputs [get_ports {op_valid op_kind op_data[*] res_ready}]
set link_outputs [get_ports {op_ready res_valid res_data[*]}]
set_input_delay {*}$core -max 530 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 470 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# register port
set port [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$port -max 5000 $cfg_inputs
set_input_delay {*}$port -min 0 $cfg_inputs
set_output_delay {*}$port -max 5000 $cfg_outputs
set_output_delay {*}$port -min 0 $cfg_outputs

# scan ports, timed like the ports of their chain's clock domain
set_input_delay {*}$port -max 5000 [get_ports {scan_in[0]}]
set_input_delay {*}$port -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$port -max 5000 [get_ports {scan_out[0]}]
set_output_delay {*}$port -min 0 [get_ports {scan_out[0]}]
set core_chains {1 2 3 4 5 6 7 8 9}
set core_scan_inputs [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set_input_delay {*}$core -max 530 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 470 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# resets, bounded below
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$port 0 [get_ports cfg_rst_n]

# request, acknowledge and the held address and data cross between the clocks
# through two-register synchronizers or qualified capture. each crossing is held
# to one core period of wire and logic, whatever the clock trees add, so that the
# held data settles before the synchronized request samples it.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]

# hold between the asynchronous clocks has no meaning, the synchronizers cover it
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# both resets are asynchronous to the clocks and enter each domain through the
# two registers of a reset_sync, so they get a bound and no hold check
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
