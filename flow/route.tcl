source [file dirname [info script]]/setup.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
layout_timer
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -congestion_report_file $build/congestion.rpt -verbose

# repair on the global routes, then route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
# the repair pads ends that meet the hold margin narrowly as well, unless
# told to mend only the ends that miss it; that option is the router's own,
# so it comes from the environment
switch -- $route_hold_repair {
  0 {repair_timing -setup}
  missed {repair_timing -setup -hold -hold_margin $hold_margin {*}$::env(FLOW_HOLD_MISSED_ONLY)}
  default {repair_timing -setup -hold -hold_margin $hold_margin}
}
detailed_placement
global_route -end_incremental
check_placement -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# decaps and fillers close every row before the router runs, so that it
# sees their M1
filler_placement $filler_cells
global_connect

detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $route_bottom \
  -top_routing_layer $route_top -verbose 1
check_antennas -report_file $build/antenna.rpt

save_stage 6_route
