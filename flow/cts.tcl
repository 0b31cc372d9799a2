source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/ties.tcl
source [file dirname [info script]]/macro_clock.tcl
source [file dirname [info script]]/clock_rails.tcl
read_db $build/4_place.odb
read_sdc $::env(FLOW_SDC)
layout_timer
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# every input meets a buffer first, so that the pin row sees one load
buffer_ports -inputs

# the platform prices clock wire at 51 ohm/um, but the tree runs on M5
set_wire_rc -clock -layer $clock_wire_layer

# every macro clock pin hangs alone behind its own clock gate next to the
# macro, so the macros stay on the register tree while it is built. taken off,
# they left their gates as x1 cells that nothing sizes, with a 400 ps edge at
# the macro and three times the hold buffers.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Memories clock early, for their 50 ps of hold at every input. This edit
# must come before the first parasitic estimate of the session: estimated
# first, the edited nets kept their old wires through the later estimate,
# hold read 258 ps of TNS worse than a fresh read of the same database, and
# the repair added 188 more hold buffers at 1 GHz.
advance_macro_clocks $macro_clock_level $clock_buffer

# spare registers could not be held while the tree took them as sinks; from
# here on no repair may size or swap them
set_dont_touch [get_cells spare_g*_dff_*]

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
layout_timer
estimate_parasitics -placement

repair_design
repair_timing -setup -hold -hold_margin $hold_margin
merge_ties $tie_reach $tie_fanout
# clock cells off the rail ends that only one strap feeds, for static IR
# drop, moved once the repair is done so that it works on the tree's own
# placement, and legalized with everything else
clock_cells_to_straps $clock_rail_reach $macro_halo
detailed_placement
check_placement -verbose

save_stage 5_cts

# timing after the tree, at each corner
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $build/cts_timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
