# the shift mode's constraints with scan_en at its capture value
source constraints/dpu_cluster.shift.sdc
set_case_analysis 0 [get_ports scan_en]
