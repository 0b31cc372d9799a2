create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core 0 [get_ports {d_in scan_in}]
set_output_delay {*}$core 0 [get_ports q_out]
