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

# slew and load with the test ports free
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
# Setup and hold are read by the timer that sign-off runs, one corner a
# session. The router's own timer read the base top's setup 17.8 ps (850 MHz)
# and 34.0 ps (1 GHz) below sign-off's: it times the inputs of a gate that carry
# one signal as switching together, and an output's budget against the early
# clock arrival at its reference register.
set timing_script [file join [file dirname [info script]] timing.tcl]
proc timing_session {corner} {
  set name [string tolower $corner]
  set ::env(FLOW_CORNER) $corner
  set ::env(FLOW_TIMING) $::build/metal_eco_timing_$name.rpt
  set ::env(FLOW_THROUGH) [lmap net $::touched {$net getName}]
  exec openroad -no_splash -no_init -threads 1 -exit $::timing_script >& $::build/metal_eco_timing_$name.log
  set stream [open $::build/metal_eco_timing_$name.log]
  set text [read $stream]
  close $stream
  set found {}
  foreach {line check through slack} [regexp -all -inline -line "^timing $corner (setup|hold)(?: through (\\S+))?: (?:worst )?(\[-+0-9.\]+|none)" $text] {
    dict set found $check $through $slack
  }
  if {![dict exists $found setup ""] || ![dict exists $found hold ""]} {
    refuse "no slack in $::build/metal_eco_timing_$name.log"
  }
  return $found
}
set setup_corner [lindex $corners 0]
set hold_corner [lindex $corners end]
set setup_found [timing_session $setup_corner]
set hold_found [expr {$hold_corner eq $setup_corner ? $setup_found : [timing_session $hold_corner]}]
set setup [dict get $setup_found setup ""]
set hold [dict get $hold_found hold ""]
note [format "setup %.1f ps at %s, hold %.1f ps at %s" $setup $setup_corner $hold $hold_corner]
note "max slew violations $slew, max capacitance violations $load, antenna violations $antennas, router violations $drc"

# paths through the touched nets
foreach net $touched {
  set slacks {}
  foreach {found check} [list $setup_found setup $hold_found hold] {
    set slack [dict get $found $check [$net getName]]
    lappend slacks [expr {$slack eq "none" ? "none" : [format "%.1f ps" $slack]}]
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
