source [file dirname [info script]]/setup.tcl
read_db $build/6_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set report [open $build/eco.rpt w]
proc note {text} {
  puts "eco: $text"
  puts $::report $text
}

# extracted timing of the routed database, slow corner for setup and fast for hold
proc extracted_slack {stage} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/eco_$stage.spef
  foreach corner [string tolower $::corners] {
    read_spef -corner $corner $::build/eco_$stage.spef
  }
  set setup [sta::worst_slack -max -corner [string tolower [lindex $::corners 0]]]
  set hold [sta::worst_slack -min -corner [string tolower [lindex $::corners end]]]
  note [format "%s: setup %.1f ps at %s, hold %.1f ps at %s, %d setup and %d hold endpoints below the margins" \
    $stage $setup [lindex $::corners 0] $hold [lindex $::corners end] \
    [endpoints_below max $::eco_setup_margin] [endpoints_below min $::eco_hold_margin]]
  list $setup $hold
}

proc endpoints_below {path_delay margin} {
  llength [find_timing_paths -path_delay $path_delay -slack_max [expr {$margin - 1e-3}] \
    -group_path_count 1000000 -endpoint_path_count 1]
}

lassign [extracted_slack before] setup hold
if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin} {
  note "nothing to repair"
  close $report
  save_stage 6_eco
  exit
}

# cells as placed before the repair
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

# repair on the extracted parasitics; new and changed nets are estimated
remove_fillers
global_route -start_incremental
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# every net of an added, resized or moved cell is routed again
set added 0
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    incr added
  } elseif {[dict get $placed $name] ne [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set removed [llength [lmap name [dict keys $placed] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]]
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "repair added $added cells, changed $changed and removed $removed; [dict size $nets] nets routed again"
global_route -end_incremental
check_placement -verbose

filler_placement $filler_cells
global_connect
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $route_bottom \
  -top_routing_layer $route_top -verbose 1
check_antennas -report_file $build/eco_antenna.rpt

lassign [extracted_slack after] setup hold
close $report
save_stage 6_eco
