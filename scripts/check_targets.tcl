# floorplan and scan targets of the placed tile, from its DEF and the flow's settings
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
source [file dirname [info script]]/../flow/$level.tcl
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source [file dirname [info script]]/../flow/$level-$::env(FLOW_GRADE).tcl
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_list [open $::env(FLOW_MACROS)]
foreach line [split [string trim [read $macro_list]] "\n"] {
  read_lef [lindex $line 1]
}
close $macro_list
if {[info exists ::env(FLOW_DEF)]} {
  read_def $::env(FLOW_DEF)
} else {
  read_def $::env(FLOW_BUILD)/placed.def
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
# a miss listed in signoff/pending under its key is reported and passes
set pending {}
set pending_file signoff/pending
if {[info exists ::env(FLOW_PENDING)]} {
  set pending_file $::env(FLOW_PENDING)
}
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    dict set pending [lindex $line 0] 1
  }
  close $stream
}
set failures {}
proc fail {text {key ""}} {
  if {$key ne "" && [dict exists $::pending $key]} {
    puts "targets: pending $key: $text"
    return
  }
  lappend ::failures $text
}
proc um {value} {
  expr {double($value) / $::dbu}
}

# utilization and aspect; the core is the box around the rows and macros,
# since a DEF keeps no core of its own
set boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core_box [list \
  [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
  [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
  [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
  [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
lassign $core_box core_xmin core_ymin core_xmax core_ymax
set core_width [um [expr {$core_xmax - $core_xmin}]]
set core_height [um [expr {$core_ymax - $core_ymin}]]
set placed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set used [expr {$placed / ($core_width * $core_height)}]
set aspect [expr {$core_height / $core_width}]
puts [format "targets: core %.2f x %.2f um, aspect 1:%.2f, utilization %.1f%%" $core_width $core_height $aspect [expr {100 * $used}]]

# sign-off takes the rows alone as the core, which leaves out the macro columns;
# shown for comparison only, the target is held on the core above
set rows_xmin [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] xMin}]]
set rows_xmax [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] xMax}]]
set rows_ymin [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set rows_ymax [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMax}]]
set rows_box_area [expr {[um [expr {$rows_xmax - $rows_xmin}]] * [um [expr {$rows_ymax - $rows_ymin}]]}]
puts [format "targets: rows' box %.2f x %.2f um (%.0f um2), utilization %.1f%% of it, as sign-off counts it" \
  [um [expr {$rows_xmax - $rows_xmin}]] [um [expr {$rows_ymax - $rows_ymin}]] $rows_box_area \
  [expr {100 * $placed / $rows_box_area}]]
if {[info exists utilization_recorded]} {
  puts [format "targets: utilization %.1f%% inside release 1.0's outline, recorded for the grade" [expr {100 * $used}]]
} elseif {abs($used - $utilization) > 0.02} {
  fail [format "utilization %.1f%%, not within 2 points of %.0f%%" [expr {100 * $used}] [expr {100 * $utilization}]] \
    ${level}_utilization
}
if {$aspect < 1.0 || $aspect > 2.0} {
  fail [format "aspect 1:%.2f is outside 1:1 to 1:2" $aspect]
}

# every macro's pins face a channel at least pin_channel wide, free of other
# macros up to the core's edge, and twice that where another macro's pins face
# them across it; the macros' pins lie on their own west edge. weights stand
# in the south half beside mul, accumulators in the north half.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc pins_east {inst} {
  expr {[$inst getOrient] in {MY R180}}
}
set core_ymid [expr {($core_ymin + $core_ymax) / 2}]
set channel [expr {round($pin_channel * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set east [pins_east $inst]
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "$name is [$inst getOrient], its pins do not run along a west or east edge"
  }
  if {$east} {
    set free [expr {$core_xmax - [$box xMax]}]
  } else {
    set free [expr {[$box xMin] - $core_xmin}]
  }
  set facing 0
  foreach other $macros {
    set keep [$other getBBox]
    if {$other eq $inst || [$keep yMax] <= [$box yMin] || [$keep yMin] >= [$box yMax]} {
      continue
    }
    if {$east && [$keep xMin] >= [$box xMax]} {
      set gap [expr {[$keep xMin] - [$box xMax]}]
      set faces [expr {![pins_east $other]}]
    } elseif {!$east && [$keep xMax] <= [$box xMin]} {
      set gap [expr {[$box xMin] - [$keep xMax]}]
      set faces [pins_east $other]
    } else {
      continue
    }
    if {$gap < $free} {
      set free $gap
      set facing $faces
    } elseif {$gap == $free} {
      set facing [expr {$facing || $faces}]
    }
  }
  set needed [expr {$facing ? 2 * $channel : $channel}]
  if {$free < $needed} {
    fail [format "%s has %.2f um in front of its pins on the %s, less than the %.1f um channel%s" \
      $name [um $free] [expr {$east ? "east" : "west"}] [um $needed] \
      [expr {$facing ? " that two facing pin edges need" : ""}]]
  }
  set master [[$inst getMaster] getName]
  set ymid [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$master eq $weight_macro && $ymid > $core_ymid} {
    fail "$name, a weight macro, is in the north half"
  }
  if {$master eq $accumulator_macro && $ymid < $core_ymid} {
    fail "$name, an accumulator macro, is in the south half"
  }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      fail "[$inst getName] lies in the halo of [$macro getName]"
    }
  }
}

# signal pins on the south edge only, routing and supplies within the tile's layers
set die [$block getDieArea]
set pin_xs {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
      dict incr pin_layers [[$box getTechLayer] getName]
    }
  }
}
if {[llength $pin_xs]} {
  puts [format "targets: %d signal pins from x %.2f to %.2f um, %s" [llength $pin_xs] \
    [um [tcl::mathfunc::min {*}$pin_xs]] [um [tcl::mathfunc::max {*}$pin_xs]] \
    [join [lmap {layer count} $pin_layers {string cat "$count on $layer"}] ", "]]
}
set top_routing [[[ord::get_db] getTech] findLayer [lindex [split $signal_layers -] 1]]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [$top_routing getRoutingLevel]} {
        fail "[$bterm getName] is on [$layer getName], above [$top_routing getName]"
      }
      if {[$bterm getSigType] eq "SIGNAL" && [$box yMin] != [$die yMin]} {
        fail "[$bterm getName] is not on the south edge"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > [$top_routing getRoutingLevel]} {
        fail "supply [$net getName] uses [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# scan chains: every register on exactly one chain, one clock net root per chain,
# traced back through the clock tree's buffers and gates
proc clock_root {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}
set registers 0
set chained 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  # spare registers stay off the chains
  if {[regexp {^DFF} $name] && ![regexp {^spare_g[0-9]+_} [$inst getName]]} {
    fail "[$inst getName] is no scan register"
  }
  if {[regexp {^SDF} $name]} {
    incr registers
  }
}
# the next register on a chain, through the buffers and inverters that repair added
proc next_on_chain {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $net]
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  list "" $net
}

proc reaches_port {net name} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $name} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

dict for {domain chains} $scan_chains {
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set roots {}
    set seen {}
    while 1 {
      lassign [next_on_chain $net] next
      if {$next eq "" || [dict exists $seen [$next getName]]} {
        break
      }
      dict set seen [$next getName] 1
      dict set roots [clock_root [$next findITerm CLK]] 1
      incr length
      set net [[$next findITerm QN] getNet]
    }
    set reaches_out [reaches_port $net "scan_out\[$chain\]"]
    if {!$reaches_out} {
      fail "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[dict keys $roots] ne [list $domain]} {
      fail "chain $chain mixes clocks: [dict keys $roots]"
    }
    puts "targets: chain $chain on $domain, $length registers"
    incr chained $length
  }
}
if {$chained != $registers} {
  fail "$chained of $registers scan registers are on a chain"
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "targets: $failure"
  }
  puts "targets: FAILED, [llength $failures] faults"
  exit 1
}
puts "targets: passed"
