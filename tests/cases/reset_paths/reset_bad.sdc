create_clock -name clk -period 1000 [get_ports clk]

set_input_delay -clock clk 200 [get_ports start]
set_output_delay -clock clk 200 [get_ports busy]

# reset, bounded like the cluster's
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
