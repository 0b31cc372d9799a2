source [file dirname [info script]]/setup.tcl
read_db $build/3_grid.odb
read_sdc $::env(FLOW_SDC)
layout_timer
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]

global_placement -density $place_density

# scan chains by location. each clock domain is cut into chains of equal length
# by x, and each chain runs through bands of rows from south to north,
# alternating direction. falling-edge registers close a chain, so that no
# lock-up latch is needed.
proc clock_port {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set iterm [[$driver getInst] findITerm CLK]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set domains {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
  }
}
dict for {domain registers} $domains {
  if {![dict exists $scan_chains $domain]} {
    error "[llength $registers] scan registers on clock '$domain', which has no chain"
  }
}

set band [expr {round($scan_band * $dbu)}]
dict for {domain chains} $scan_chains {
  set registers [lsort -integer -index 1 [lmap inst [dict get $domains $domain] {list $inst {*}[centre $inst]}]]
  set count [llength $chains]
  set length [expr {int(ceil(double([llength $registers]) / $count))}]
  foreach chain $chains {
    set members [lrange $registers 0 $length-1]
    set registers [lrange $registers $length end]
    set ordered {}
    foreach member $members {
      lassign $member inst x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      set falling [regexp {^SDFL} [[$inst getMaster] getName]]
      lappend ordered [list $falling $row $key $inst]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    set previous [port_net "scan_in\[$chain\]"]
    foreach member $ordered {
      set inst [lindex $member 3]
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }

    # the RTL ties scan_out low; the tie goes once the chain drives the port
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
    puts "scan: chain $chain on $domain, [llength $ordered] registers"
  }
}

global_placement -timing_driven -incremental -density $place_density

source [file dirname [info script]]/spares.tcl

# metal-revision tie pairs. both cells of a pair abut in one row next to the
# cell that the pair feeds, and stay fixed so that detailed placement
# legalizes the rest around them
proc abutting {left right} {
  set a [$left getBBox]
  set b [$right getBBox]
  expr {[$a yMin] == [$b yMin] && [$a xMax] == [$b xMin]}
}

proc pair_target {cells} {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $inst} {
          return [centre [$load getInst]]
        }
      }
    }
  }
  centre [lindex $cells 0]
}

proc obstacles_near {x y reach} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach
        || [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} {
      continue
    }
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set area [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    lappend found $area
  }
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $found
}

proc free_span {x0 y0 x1 y1 obstacles} {
  foreach area $obstacles {
    lassign $area a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
      return 0
    }
  }
  return 1
}

set pairs {}
foreach inst [$block getInsts] {
  if {[string match {*u_metal_rev*u_tie_*} [$inst getName]]} {
    regexp {^(.*)u_tie_(hi|lo)$} [$inst getName] -> bit side
    dict set pairs $bit $side $inst
  }
}
set reach [expr {20 * $dbu}]
dict for {bit pair} $pairs {
  if {![dict exists $pair hi] || ![dict exists $pair lo]} {
    error "tie pair ${bit}u_tie_*: [dict keys $pair] only"
  }
  set cells [list [dict get $pair hi] [dict get $pair lo]]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  lassign [pair_target $cells] x y
  set obstacles [obstacles_near $x $y $reach]
  set best ""
  set best_distance Inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance_y [expr {abs([$box yMin] - $y)}]
    if {$distance_y > $reach || $distance_y >= $best_distance} {
      continue
    }
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        set distance [expr {$distance_y + abs($left + $width / 2 - $x)}]
        if {$left < [$box xMin] || $left + $width > [$box xMax] || $distance >= $best_distance} {
          continue
        }
        if {[free_span $left [$box yMin] [expr {$left + $width}] [$box yMax] $obstacles]} {
          set best [list $row $left]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "tie pair ${bit}u_tie_*: no free site within [expr {$reach / $dbu}] um of its load"
  }
  lassign $best row left
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr left [[$inst getMaster] getWidth]
  }
  puts [format "tie pair %s at (%.3f %.3f)" $bit [expr {double([lindex $best 1]) / $dbu}] \
    [expr {double([[$row getBBox] yMin]) / $dbu}]]
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

dict for {bit pair} $pairs {
  if {![abutting [dict get $pair hi] [dict get $pair lo]]} {
    error "tie pair ${bit}u_tie_*: the cells do not abut after detailed placement"
  }
}

save_stage 4_place
write_def $build/placed.def

# placed timing at SS, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build/place_timing.rpt
report_wns -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $build/place_drv.rpt
