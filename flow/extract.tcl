set platform $::env(FLOW_HOME)/platforms/asap7

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_list [open $::env(FLOW_MACROS)]
foreach {name lef lib} [read $macro_list] {
  read_lef $lef
}
close $macro_list
read_def $::env(FLOW_DEF)

# the rules file and the LEF hold no via resistance, so the cut layers take the
# values of the platform's wire estimates, in ohms
set estimates [open $platform/setRC.tcl]
foreach {line layer kohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $estimates]] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000}]
}
close $estimates

file delete $::env(FLOW_SPEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_SPEF)

# an unrouted layout gives no file or one without nets, and the timer would
# then keep the wires of its own estimates
set routed 0
if {[file exists $::env(FLOW_SPEF)]} {
  set spef [open $::env(FLOW_SPEF)]
  set routed [regexp -line {^\*D_NET } [read $spef]]
  close $spef
}
if {!$routed} {
  puts "extraction: no routed net in $::env(FLOW_DEF)"
  exit 1
}
