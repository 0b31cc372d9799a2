# Placement's repair gives every constant input a tie cell of its own: one for
# each wmask bit of the accumulator memories and one for each constant scan
# register of the tile. Ties of one kind within reach of each other are merged
# into the one nearest their middle. The merge runs behind the tree and its
# repair, which took another course, with more SLVT cells and 19 ps less setup
# at 850 MHz, when the ties were merged at placement. Merged nets are held
# dont_touch, or the next repair splits them again. Spares and metal-revision
# pairs are dont_touch already and keep their own ties.

proc tie_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc merge_ties {reach_um fanout} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDefUnits])}]

  set ties {}
  foreach inst [$block getInsts] {
    if {[regexp {^TIE} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      dict lappend ties [[$inst getMaster] getName] [list $inst {*}[tie_centre $inst]]
    }
  }

  set before 0
  set after 0
  dict for {master members} $ties {
    incr before [llength $members]
    set members [lsort -integer -index 2 [lsort -integer -index 1 $members]]
    while {[llength $members]} {
      lassign [lindex $members 0] -> x0 y0
      set group {}
      set rest {}
      foreach member $members {
        lassign $member inst x y
        if {[llength $group] < $fanout && abs($x - $x0) <= $reach && abs($y - $y0) <= $reach} {
          lappend group $member
        } else {
          lappend rest $member
        }
      }
      set members $rest

      set sum_x 0
      set sum_y 0
      foreach member $group {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
      }
      set middle_x [expr {$sum_x / [llength $group]}]
      set middle_y [expr {$sum_y / [llength $group]}]
      set kept [lindex [lsort -real -index 0 [lmap member $group {
        list [expr {hypot([lindex $member 1] - $middle_x, [lindex $member 2] - $middle_y)}] [lindex $member 0]
      }]] 0 1]
      set net [[tie_output $kept] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$kept getName]_L"]
        [tie_output $kept] connect $net
      }
      foreach member $group {
        set inst [lindex $member 0]
        set old [[tie_output $inst] getNet]
        if {$old ne "NULL" && $old ne $net} {
          foreach iterm [$old getITerms] {
            if {[$iterm getInst] ne $inst} {
              $iterm disconnect
              $iterm connect $net
            }
          }
        }
        if {$inst ne $kept} {
          odb::dbInst_destroy $inst
          if {$old ne "NULL" && $old ne $net} {
            odb::dbNet_destroy $old
          }
        }
      }

      # a tie that drives nothing goes
      if {[llength [$net getITerms]] < 2} {
        odb::dbInst_destroy $kept
        odb::dbNet_destroy $net
        continue
      }
      $kept setDoNotTouch 1
      $net setDoNotTouch 1
      incr after
    }
  }
  puts "ties: $before tie cells merged into $after"
}
