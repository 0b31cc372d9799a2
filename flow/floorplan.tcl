source [file dirname [info script]]/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $level
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# area of the first synthesis, with every register at its scan size
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
    set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
  }
}

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

# the core holds the routed cells at the target utilization, and is as tall as
# the aspect limit allows, since a narrower tile keeps the cluster's outline.
# each column holds half the weights from the south and a share of the
# accumulators from the north; the rest stand at the north end of the spine.
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set area_guess [expr {(($cell_area + $scan_area) * (1 + $layout_growth) + $macro_area) / $utilization}]
set core_height [expr {floor(sqrt($area_guess * $max_aspect) / 0.27) * 0.27}]
set rows [expr {round($core_height / 0.27)}]
set taps_per_row [expr {ceil($area_guess / $core_height / (2 * $tap_distance)) + 2}]
set tap_area [expr {$rows * $taps_per_row * [master_area $tap_master]}]
set placed_area [expr {($cell_area + $scan_area) * (1 + $layout_growth) + $tap_area + $macro_area}]
set core_width [expr {ceil($placed_area / $utilization / $core_height / 0.432) * 0.432}]
if {$core_height / $core_width > $max_aspect} {
  set core_height [expr {floor($core_width * $max_aspect / 0.27) * 0.27}]
}
# a speed grade keeps release 1.0's outline, whatever its cells need
if {[info exists core_size]} {
  lassign $core_size core_width core_height
  set rows [expr {round($core_height / 0.27)}]
  set taps_per_row [expr {ceil($core_width / (2 * $tap_distance)) + 2}]
  set tap_area [expr {$rows * $taps_per_row * [master_area $tap_master]}]
  set placed_area [expr {($cell_area + $scan_area) * (1 + $layout_growth) + $tap_area + $macro_area}]
}

proc column_height {names} {
  set height 0.0
  foreach name $names {
    set master [[$::block findInst $name] getMaster]
    set height [expr {$height + double([$master getHeight]) / $::dbu + $::macro_gap}]
  }
  return $height
}
set weights [macros_of $weight_macro]
set accumulators [macros_of $accumulator_macro]
set half_weights [expr {[llength $weights] / 2}]
set half_accumulators [expr {[llength $accumulators] / 2}]
set column_height [expr {[column_height [lrange $weights 0 $half_weights-1]] \
  + [column_height [lrange $accumulators 0 $column_accumulators-1]] + $column_gap}]
if {$column_height > $core_height} {
  error [format "a macro column of %.1f um does not fit the core's height of %.1f um" $column_height $core_height]
}

set core_llx $die_margin
set core_lly $die_margin
set core_urx [expr {$die_margin + $core_width}]
set core_ury [expr {$die_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_urx + $die_margin}] [expr {$core_ury + $die_margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.0f um2, scan %.0f um2, taps %.0f um2, macros %.0f um2" \
  $cell_area $scan_area $tap_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, aspect 1:%.2f, utilization %.1f%% once routed" \
  $core_width $core_height [expr {$core_height / $core_width}] \
  [expr {100 * $placed_area / $core_width / $core_height}]]

# macro columns against the west and east edges, weights from the south edge
# up and accumulators from the north edge down, pins facing the spine. each
# side's remaining accumulators stand at the north end of the spine, facing
# each other across a channel that holds their bank select. the macros' pins
# are on their west side, so a macro whose pins face east is mirrored.
proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# each macro sits on the M4 track pitch, so that its pins meet tracks
proc place_at {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$::block findInst $name] setPlacementStatus FIRM
}

proc macro_size {name} {
  set master [[$::block findInst $name] getMaster]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

proc place_column {names side from} {
  if {$from eq "north"} {
    set names [lreverse $names]
    set edge $::core_ury
  } else {
    set edge $::core_lly
  }
  foreach name $names {
    lassign [macro_size $name] width height
    if {$side eq "west"} {
      set x $::core_llx
      set orientation MY
    } else {
      set x [snap_down [expr {$::core_urx - $width}] 0.054]
      set orientation R0
    }
    if {$from eq "south"} {
      set y [snap_up $edge 0.048]
      set edge [expr {$y + $height + $::macro_gap}]
    } else {
      set y [snap_down [expr {$edge - $height}] 0.048]
      set edge [expr {$y - $::macro_gap}]
    }
    place_at $name $x $y $orientation
  }
}

proc place_spine {name side} {
  lassign [macro_size $name] width height
  set centre [expr {($::core_llx + $::core_urx) / 2}]
  set y [snap_down [expr {$::core_ury - $height}] 0.048]
  if {$side eq "west"} {
    place_at $name [snap_down [expr {$centre - $::spine_channel / 2 - $width}] 0.054] $y MY
  } else {
    place_at $name [snap_up [expr {$centre + $::spine_channel / 2}] 0.054] $y R0
  }
}

set west_accumulators [lrange $accumulators 0 $half_accumulators-1]
set east_accumulators [lrange $accumulators $half_accumulators end]
place_column [lrange $weights 0 $half_weights-1] west south
place_column [lrange $weights $half_weights end] east south
place_column [lrange $west_accumulators 0 $column_accumulators-1] west north
place_column [lrange $east_accumulators 0 $column_accumulators-1] east north
foreach name [lrange $west_accumulators $column_accumulators end] {
  place_spine $name west
}
foreach name [lrange $east_accumulators $column_accumulators end] {
  place_spine $name east
}

# signal pins in one row on the south edge, centred on the spine, alternating
# between the layers on every few tracks
set ordered_pins {}
foreach name $pin_order {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    lappend ordered_pins $name
    continue
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits $bit
    }
  }
  if {![llength $bits]} {
    error "pin order names $name, which is no port of $level"
  }
  foreach bit [lsort -integer $bits] {
    lappend ordered_pins "$name\[$bit\]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $ordered_pins} {
    error "port [$bterm getName] is missing from the pin order"
  }
}

set density 0.0
foreach layer_name $pin_layers tracks $pin_tracks {
  set layer [[$db getTech] findLayer $layer_name]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin lines step
  dict set pin_grid $layer_name [list $origin [expr {$step * $tracks}]]
  set density [expr {$density + double($dbu) / ($step * $tracks)}]
}
set span [expr {[llength $ordered_pins] / $density}]
set centre [expr {($core_llx + $core_urx) / 2}]
set slots {}
dict for {layer_name grid} $pin_grid {
  lassign $grid origin step
  set first [expr {int(ceil((($centre - $span / 2 - 2.0) * $dbu - $origin) / $step))}]
  set last [expr {int((($centre + $span / 2 + 2.0) * $dbu - $origin) / $step)}]
  for {set slot $first} {$slot <= $last} {incr slot} {
    lappend slots [list [expr {double($origin + $slot * $step) / $dbu}] $layer_name]
  }
}
set slots [lsort -real -index 0 $slots]
set spare [expr {[llength $slots] - [llength $ordered_pins]}]
set slots [lrange $slots [expr {$spare / 2}] [expr {$spare / 2 + [llength $ordered_pins] - 1}]]
foreach pin $ordered_pins slot $slots {
  lassign $slot x layer_name
  place_pin -pin_name $pin -layer $layer_name -location [list $x 0] -force_to_die_boundary
}

# taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 1_floorplan
