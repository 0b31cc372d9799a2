# the shift mode's constraints with every chain end taken out of timing
source constraints/dpu_cluster.shift.sdc
set_false_path -to [get_pins */SI]
set_false_path -to [get_pins {u_tile*/scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
