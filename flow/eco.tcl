source [file dirname [info script]]/setup.tcl
read_db $build/6_route.odb
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set extraction [file join [file dirname [info script]] extract.tcl]

set block [ord::get_db_block]
set report [open $build/eco.rpt w]
proc note {text} {
  puts "eco: $text"
  puts $::report $text
}

proc endpoints_below {path_delay margin} {
  find_timing_paths -path_delay $path_delay -slack_max [expr {$margin - 1e-3}] \
    -group_path_count 1000000 -endpoint_path_count 1
}

# Slew and load are judged and repaired with the test ports free. Under case
# analysis their nets carry a constant and no slew, and the scan enable net of
# 287 registers went unbuffered to 0.33 ns against the 0.32 ns limit.
proc free_of_case {body} {
  set ports [get_ports $::case_ports]
  unset_case_analysis $ports
  set result [uplevel 1 $body]
  set_case_analysis 0 $ports
  return $result
}

# The routed database is extracted by the open tool that sign-off runs, with its
# commands and cut resistances. The router's own extraction of the same layout
# gave the clock nets less and the data nets more capacitance than sign-off's,
# and the link inputs' hold read 1.6 ps better.
proc extract_layout {stage} {
  set ::env(FLOW_DEF) $::build/eco_$stage.def
  set ::env(FLOW_SPEF) $::build/eco_$stage.spef
  write_def $::env(FLOW_DEF)
  exec openroad -no_splash -no_init -threads 1 -exit $::extraction >& $::build/eco_$stage.extract.log
  read_parasitics $stage
}

proc read_parasitics {stage} {
  foreach corner [string tolower $::corners] {
    read_spef -corner $corner $::build/eco_$stage.spef
  }
}

# extracted timing of the routed database, slow corner for setup and fast for hold
proc extracted_slack {stage} {
  set setup [sta::worst_slack -max -corner [string tolower [lindex $::corners 0]]]
  set hold [sta::worst_slack -min -corner [string tolower [lindex $::corners end]]]
  set ::limits [free_of_case {expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}}]
  note [format "%s: setup %.1f ps at %s, hold %.1f ps at %s, %d setup and %d hold endpoints below the margins, %d pins over a slew or load limit" \
    $stage $setup [lindex $::corners 0] $hold [lindex $::corners end] \
    [llength [endpoints_below max $::eco_setup_margin]] [llength [endpoints_below min $::eco_hold_margin]] $::limits]
  list $setup $hold
}

proc as_placed {inst} {
  list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]
}

proc placement {} {
  set placed {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set placed [$inst getName] [as_placed $inst]
    }
  }
  return $placed
}

# Hold is mended by delay right in front of each short endpoint, sized from its
# extracted slack. The resizer's own hold repair on this database added over
# 1,200 buffers for 52 short endpoints at the top.
proc hold_delays {} {
  set inserted 0
  foreach path [endpoints_below min $::eco_hold_margin] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      note "[get_full_name $pin] is an output port and is left as it is"
      continue
    }
    set count [expr {max(1, int(ceil(($::eco_hold_margin - [get_property $path slack]) / $::eco_hold_step)))}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $::eco_hold_buffer -load_pins [list [get_full_name $pin]] \
        -buffer_name eco_hold -net_name eco_hold
      incr inserted
    }
  }
  return $inserted
}

# The constraints come after the parasitics, as in sign-off. The port budgets
# refer to the register nearest the mean clock arrival. Chosen before
# extraction, that register was clocked 4.5 ps later at the fast corner than
# sign-off's choice, and the link inputs' hold read 4 ps better. The parasitics are read again once
# the constraints have set the port loads.
extract_layout before
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
layout_timer
read_parasitics before
lassign [extracted_slack before] setup hold
set original [placement]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin && !$limits} {
    break
  }
  set placed [placement]
  remove_fillers
  global_route -start_incremental
  if {$limits} {
    free_of_case {repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin}
  }
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  set delays [expr {$hold < $eco_hold_margin ? [hold_delays] : 0}]

  # only new and resized cells move when they are legalized
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [as_placed $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # every net of an added, resized or moved cell is routed again
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"
        || ([dict exists $placed $name] && [dict get $placed $name] eq [as_placed $inst])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  note "round $round: $delays hold delays, [dict size $nets] nets routed again"
  global_route -end_incremental
  check_placement -verbose

  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $route_bottom \
    -top_routing_layer $route_top -verbose 1
  extract_layout "round$round"
  lassign [extracted_slack "round$round"] setup hold
}

# what the stage changed, against the routed database it read
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  } elseif {![dict exists $original $name]} {
    incr added
  } elseif {[dict get $original $name] ne [as_placed $inst]} {
    incr changed
  }
}
set removed 0
dict for {name state} $original {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
if {$added || $changed || $removed} {
  note "added $added cells, changed $changed and removed $removed"
  check_antennas -report_file $build/eco_antenna.rpt
} else {
  note "nothing to repair"
}
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin || $limits} {
  note "still below the margins or over a limit after $eco_rounds rounds"
}
close $report
save_stage 6_eco
