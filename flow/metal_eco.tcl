source [file dirname [info script]]/setup.tcl
read_db $::env(FLOW_BASE)/7_final.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set report [open $build/metal_eco.rpt w]
proc note {text} {
  puts "metal_eco: $text"
  puts $::report $text
}
proc refuse {text} {
  note $text
  close $::report
  error "metal_eco: $text"
}

# every cell as placed, fill included
proc placement {} {
  set placed {}
  foreach inst [$::block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $placed
}
set base [placement]

# plan
set plan [open $::env(FLOW_PLAN)]
set steps [split [read $plan] "\n"]
close $plan
set unlocked {}
set touched {}

global_route -start_incremental
foreach step $steps {
  if {$step eq "" || [string index $step 0] eq "#"} {
    continue
  }
  lassign $step action name pin net_name
  switch $action {
    create {
      if {[$block findNet $name] ne "NULL"} {
        refuse "net $name exists in the base"
      }
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
    }
    release - connect {
      set inst [$block findInst $name]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
      if {$iterm eq "NULL"} {
        refuse "no pin $name/$pin in the base"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        refuse "no net $net_name for $name/$pin"
      }
      # spares and their nets are dont_touch; the flag comes back after routing
      foreach object [list $inst $net] {
        if {[$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend unlocked $object
        }
      }
      if {$action eq "release"} {
        if {[$iterm getNet] ne $net} {
          refuse "$name/$pin is not on $net_name in the base, so the plan is for another netlist"
        }
        $iterm disconnect
      } else {
        $iterm connect $net
      }
    }
    touch {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        refuse "no net $name"
      }
      lappend touched $net
    }
    default {
      refuse "unknown plan step: $step"
    }
  }
}

# only the touched nets lose their wires; every other net keeps its wiring and
# the router routes around it
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "[llength $touched] nets routed again: [join [lmap net $touched {$net getName}] {, }]"
global_route -end_incremental
set start [clock seconds]
detailed_route -output_drc $build/metal_eco_route_drc.rpt -bottom_routing_layer $route_bottom \
  -top_routing_layer $route_top -verbose 1
note "detailed route took [expr {[clock seconds] - $start}] s"
foreach object $unlocked {
  $object setDoNotTouch 1
}

# no cell may differ from the base, fill included
set added 0
set changed 0
set removed 0
dict for {name state} [placement] {
  if {![dict exists $base $name]} {
    incr added
  } elseif {[dict get $base $name] ne $state} {
    incr changed
    note "changed: $name [dict get $base $name] -> $state"
  }
}
dict for {name state} $base {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
note "cells added $added, changed $changed, removed $removed"

# the database is written ahead of extraction, which reads its DEF
global_connect
save_stage 7_final
write_def $build/final.def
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
if {$added || $changed || $removed} {
  lappend failed "cells changed"
}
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
