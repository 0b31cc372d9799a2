# spare cells for metal-only changes, in groups spread over the placed logic

set db [ord::get_db]

proc squared_distance {a b} {
  set dx [expr {[lindex $a 0] - [lindex $b 0]}]
  set dy [expr {[lindex $a 1] - [lindex $b 1]}]
  expr {double($dx) * $dx + double($dy) * $dy}
}

proc nearest_centre {point centres} {
  set best 0
  set best_distance Inf
  set index 0
  foreach centre $centres {
    set distance [squared_distance $point $centre]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  list $best $best_distance
}

# logic cells as placed, every few taken to keep the clustering quick
set logic {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lappend logic [centre $inst]
  if {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
    lappend registers [list $inst {*}[centre $inst]]
  }
}
set stride [expr {max(1, [llength $logic] / $spare_sample)}]
set points {}
for {set i 0} {$i < [llength $logic]} {incr i $stride} {
  lappend points [lindex $logic $i]
}

# group centres by k-means. the start is fixed: the cell nearest the middle of
# the logic, then each time the cell farthest from the centres chosen so far
set sum_x 0.0
set sum_y 0.0
foreach point $points {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set middle [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
set centres [list [lindex $points [lindex [nearest_centre $middle $points] 0]]]
while {[llength $centres] < $spare_groups} {
  set farthest ""
  set farthest_distance -1
  foreach point $points {
    set distance [lindex [nearest_centre $point $centres] 1]
    if {$distance > $farthest_distance} {
      set farthest $point
      set farthest_distance $distance
    }
  }
  lappend centres $farthest
}

for {set round 0} {$round < $spare_rounds} {incr round} {
  set members {}
  foreach point $points {
    dict lappend members [lindex [nearest_centre $point $centres] 0] $point
  }
  set moved 0
  set updated {}
  set index 0
  foreach centre $centres {
    if {![dict exists $members $index]} {
      lappend updated $centre
      incr index
      continue
    }
    set group [dict get $members $index]
    incr index
    set sum_x 0.0
    set sum_y 0.0
    foreach point $group {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set mean [list [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]]
    if {$mean ne $centre} {
      incr moved
    }
    lappend updated $mean
  }
  set centres $updated
  if {!$moved} {
    break
  }
}

# a mean can fall on a macro between two stretches of logic, so each group
# stands at the logic cell nearest its mean
set centres [lmap centre $centres {
  lindex $points [lindex [nearest_centre $centre $points] 0]
}]

# the clocks of the registers near the centre, taken at their ports, most
# common first. a clock that holds a quarter of the votes gets a register of
# its own, so that a group beside the register port has one on each clock
proc group_clocks {centre} {
  set nearest [lsort -real -index 0 [lmap register $::registers {
    list [squared_distance $centre [lrange $register 1 2]] [lindex $register 0]
  }]]
  set votes {}
  foreach entry [lrange $nearest 0 [expr {$::spare_clock_vote - 1}]] {
    set port [clock_port [[lindex $entry 1] findITerm CLK]]
    if {$port ne ""} {
      dict incr votes $port
    }
  }
  if {![dict size $votes]} {
    error "spares: no register near ($centre) has a clock from a port"
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
  set clocks [list [lindex $ranked 0]]
  foreach {port count} [lrange $ranked 2 end] {
    if {4 * $count >= $::spare_clock_vote} {
      lappend clocks $port
    }
  }
  return $clocks
}

proc row_at {y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return ""
}

# a group's cells in two rows about the centre; detailed placement legalizes
# them
proc place_group {prefix centre kinds} {
  global block db dbu spare_tie spare_count spare_area
  set clocks [group_clocks $centre]

  # a cell and a net of one name stop netlist readers, so the tie cell is tie_0
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie_0]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  set cells [list $tie]

  foreach {kind master count} $kinds {
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$k]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect [port_net [lindex $clocks [expr {min($k, [llength $clocks] - 1)}]]]
        } else {
          $iterm connect $tie_net
        }
      }
      # the tree builder stops at a register it may not touch
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1

  lassign $centre x y
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set lanes [list [expr {$x - $width / 4}] [expr {$x - $width / 4}]]
  set heights [list $y [expr {$y + [[[lindex $cells 0] getMaster] getHeight]}]]
  set lane 0
  foreach inst $cells {
    set row [row_at [lindex $heights $lane]]
    if {$row eq ""} {
      set row [row_at $y]
    }
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set left [expr {$origin + (([lindex $lanes $lane] - $origin) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    lset lanes $lane [expr {$left + [[$inst getMaster] getWidth]}]
    incr spare_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    set lane [expr {1 - $lane}]
  }
  incr spare_count [llength $cells]
  puts [format "spares: %s at (%.2f %.2f) on %s, %d cells" $prefix \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $clocks " and "] [llength $cells]]
}

# the middle of the cells that a name pattern matches, or of the cells that
# drive their D pins
proc anchor_centre {kind pattern} {
  if {$kind ni {cells drivers}} {
    error "spares: anchor kind $kind is neither cells nor drivers"
  }
  set points {}
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    if {$kind eq "cells"} {
      lappend points [centre $inst]
      continue
    }
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$data getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [centre [$iterm getInst]]
      }
    }
  }
  if {![llength $points]} {
    error "spares: no $kind of $pattern to stand a group by"
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

if {![info exists spare_anchors]} {
  set spare_anchors {}
}

# the clustered groups, then the anchored ones, each at the logic cell
# nearest its point
set group 0
set spare_count 0
set spare_area 0
foreach centre $centres {
  place_group [format "spare_g%02d" $group] $centre $spare_cells
  incr group
}
foreach {kind pattern} $spare_anchors {
  set centre [anchor_centre $kind $pattern]
  set centre [lindex $logic [lindex [nearest_centre $centre $logic] 0]]
  place_group [format "spare_g%02d" $group] $centre $spare_anchor_cells
  incr group
}
puts [format "spares: %d groups, %d cells, %.2f um^2, %.2f%% of %d logic cells" $group $spare_count \
  [expr {double($spare_area) / $dbu / $dbu}] [expr {100.0 * $spare_count / [llength $logic]}] [llength $logic]]

# the supply pins of the new cells
global_connect
