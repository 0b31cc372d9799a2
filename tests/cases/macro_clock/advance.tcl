source flow/setup.tcl
source flow/macro_clock.tcl
read_def $::env(FLOW_DEF)
create_clock -name clk -period 1000 [get_ports clk]
advance_macro_clocks $::env(FLOW_MACRO_CLOCK_LEVEL) $clock_buffer
