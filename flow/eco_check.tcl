source [file dirname [info script]]/setup.tcl
read_def $build/final.def
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set touched {}
set plan [open $::env(FLOW_PLAN)]
foreach line [split [read $plan] "\n"] {
  if {[lindex $line 0] eq "touch"} {
    lappend touched [$block findNet [lindex $line 1]]
  }
}
close $plan
set report [open $build/metal_eco.rpt a]
proc note {text} {
  puts "metal_eco: $text"
  puts $::report $text
}
proc refuse {text} {
  note $text
  close $::report
  error "metal_eco: $text"
}

save_stage 7_final
write_verilog $build/final.v

# Extraction is by the open tool that sign-off runs, and the constraints are
# read after the parasitics, as in sign-off, so that hold reads as sign-off
# reads it (see the post-route stage).
set ::env(FLOW_DEF) $build/final.def
set ::env(FLOW_SPEF) $build/final.spef
exec openroad -no_splash -no_init -threads 1 -exit [file join [file dirname [info script]] extract.tcl] \
  >& $build/extract.log
foreach corner [string tolower $corners] {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner [string tolower $corners] {
  read_spef -corner $corner $build/final.spef
}

# post-route checks, with the test ports free for slew and load
set setup_corner [string tolower [lindex $corners 0]]
set hold_corner [string tolower [lindex $corners end]]
set setup [sta::worst_slack -max -corner $setup_corner]
set hold [sta::worst_slack -min -corner $hold_corner]
set case [get_ports $case_ports]
unset_case_analysis $case
set slew [sta::max_slew_violation_count]
set load [sta::max_capacitance_violation_count]
set_case_analysis 0 $case
set antennas [check_antennas -report_file $build/metal_eco_antenna.rpt]

# the router's rules over the whole layout, not only where it routed
drt::check_drc -output_file $build/metal_eco_drc.rpt
set drc 0
set drc_report [open $build/metal_eco_drc.rpt]
foreach line [split [read $drc_report] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr drc
  }
}
close $drc_report
note [format "setup %.1f ps at %s, hold %.1f ps at %s" $setup $setup_corner $hold $hold_corner]
note "max slew violations $slew, max capacitance violations $load, antenna violations $antennas, router violations $drc"
report_checks -path_delay max -corner $setup_corner -format full_clock_expanded -digits 1 > $build/metal_eco_timing.rpt
report_checks -path_delay min -corner $hold_corner -format full_clock_expanded -digits 1 >> $build/metal_eco_timing.rpt

# paths through the touched nets
foreach net $touched {
  set slacks {}
  foreach {delay corner} [list max $setup_corner min $hold_corner] {
    set path [find_timing_paths -through [get_nets [$net getName]] -path_delay $delay -corner $corner]
    lappend slacks [expr {[llength $path] ? [format "%.1f ps" [get_property [lindex $path 0] slack]] : "none"}]
    report_checks -through [get_nets [$net getName]] -path_delay $delay -corner $corner -digits 1 \
      >> $build/metal_eco_timing.rpt
  }
  note "[$net getName]: setup [lindex $slacks 0] at $setup_corner, hold [lindex $slacks 1] at $hold_corner"
}

set failed {}
if {$drc || $antennas} {
  lappend failed "router or antenna violations"
}
if {$setup < 0 || $hold < 0} {
  lappend failed "negative slack"
}
if {$slew || $load} {
  lappend failed "slew or load over a limit"
}
if {[llength $failed]} {
  refuse "failed: [join $failed {, }]"
}
close $report
