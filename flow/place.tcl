source [file dirname [info script]]/setup.tcl
read_db $build/3_grid.odb
read_sdc $::env(FLOW_SDC)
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

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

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
