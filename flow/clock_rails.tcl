# Clock cells on fed rails. The M5 straps stop at the macros' halos, so a row
# stretch between the outermost strap and a macro is fed from one side only,
# along M1 and M2 rails of about 35 ohm per um together. A clock gate or clock
# buffer switches in every enabled cycle and draws the most current of any
# standard cell; at the end of such a stretch it made the tile's worst static
# drop (a macro clock's root buffer 2.6 um from the strap at 1 GHz, 0.437% of
# 0.5% against 0.25% elsewhere). Each clock cell whose centre lies more than
# `reach` um outside its row's strap span is moved onto the outermost pair of
# straps, and the next legalization places it beside them. The macros' own M5
# straps meet only the macros' M4 bars, so straps over a macro and its halo
# do not count.

proc m5_strap_centres {block ylo yhi halo} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box yMin] - $halo < $yhi && [$box yMax] + $halo > $ylo} {
        lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
      }
    }
  }
  set xs {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        if {[$box yMin] > $ylo || [$box yMax] < $yhi || [$box getDY] <= [$box getDX]} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach span $macros {
          if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            set x ""
            break
          }
        }
        if {$x ne ""} {
          lappend xs $x
        }
      }
    }
  }
  lsort -integer -unique $xs
}

proc is_clock_cell {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell ne "" && [get_property $cell is_clock_gate]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc clock_cells_to_straps {reach halo} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set limit [expr {round($reach * $dbu)}]
  set halo [expr {round($halo * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![is_clock_cell $inst]} {
      continue
    }
    set box [$inst getBBox]
    set xs [m5_strap_centres $block [$box yMin] [$box yMax] $halo]
    if {[llength $xs] < 2} {
      continue
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$centre < [lindex $xs 0] - $limit} {
      set target [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
    } elseif {$centre > [lindex $xs end] + $limit} {
      set target [expr {([lindex $xs end-1] + [lindex $xs end]) / 2}]
    } else {
      continue
    }
    set x [expr {$target - [$box getDX] / 2}]
    puts [format "clock rails: %s (%s) from x %.3f to %.3f um" [$inst getName] [[$inst getMaster] getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double($x) / $dbu}]]
    $inst setLocation $x [$box yMin]
    incr moved
  }
  puts "clock rails: $moved clock cells moved onto the outermost straps"
}
