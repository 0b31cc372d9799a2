source [file dirname [info script]]/setup.tcl
read_db $build/6_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
layout_timer

global_connect
check_placement -verbose

# extraction leaves patches out of the database, so it is written first
save_stage 7_final
write_def $build/final.def
write_verilog $build/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner [string tolower $corners] {
  read_spef -corner $corner $build/final.spef
}

# extracted timing at each corner
set report $build/final_timing.rpt
file delete $report
foreach corner [string tolower $corners] {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -format slack_only -digits 1
  report_checks -path_delay min -corner $corner -format slack_only -digits 1
  report_clock_skew -corner $corner -digits 1
  report_clock_latency -corner $corner -digits 1
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
}
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $build/final_drv.rpt
report_design_area
