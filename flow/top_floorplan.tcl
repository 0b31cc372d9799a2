source [file dirname [info script]]/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $level
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc instances_of {master_name {prefix ""}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "$prefix*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

# tiles stand on a grid of 0.432 um, a multiple of the site width and of the
# M3 and M5 pitches, so that their pins stay on the top's tracks
set tile_grid 0.432
set row_height 0.27
set tiles [instances_of $tile_master]
set tile [$db findMaster $tile_master]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set channel [snap_down $max_channel $tile_grid]
set margin [snap_up $side_margin $tile_grid]
set count [llength $tiles]

set die_width [expr {2 * $margin + $count * $tile_width + ($count - 1) * $channel}]
set die_height [snap_up [expr {$die_width / $aspect}] $row_height]
set tile_y [snap_down [expr {$die_height - $north_margin - $tile_height}] $row_height]
set strip_top [expr {$tile_y - $tile_halo}]

set core_llx $die_margin
set core_lly $die_margin
set core_urx [expr {$die_width - $die_margin}]
set core_ury [expr {$die_height - $die_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

# tiles in one row along the north edge, west to east in name order
set index 0
foreach name $tiles {
  set x [expr {$margin + $index * ($tile_width + $channel)}]
  place_macro -macro_name $name -location [list $x $tile_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f" $name $x $tile_y]
  incr index
}

# the top logic keeps to the strip below the tiles, so the channels stay plain
# and nothing is placed in the way of the tiles' pins
set strip_top_dbu [expr {round($strip_top * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $strip_top_dbu} {
    odb::dbRow_destroy $row
  }
}

puts [format "floorplan: die %.3f x %.3f um, aspect %.2f:1" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "floorplan: tile %.3f x %.3f um, channels %.3f um, side margins %.3f um" \
  $tile_width $tile_height $channel $margin]
puts [format "floorplan: strip %.3f to %.3f um, %.3f um tall" $core_lly $strip_top [expr {$strip_top - $core_lly}]]

# signal pins in one run along an edge, centred on a point, alternating between
# the layers on every few tracks
proc pin_names {order} {
  set names {}
  foreach name $order {
    if {[$::block findBTerm $name] ne "NULL"} {
      lappend names $name
      continue
    }
    set bits {}
    foreach bterm [$::block getBTerms] {
      if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
        lappend bits $bit
      }
    }
    if {![llength $bits]} {
      error "pin order names $name, which is no port of $::level"
    }
    foreach bit [lsort -integer $bits] {
      lappend names "$name\[$bit\]"
    }
  }
  return $names
}

proc place_pin_run {names edge layers tracks centre} {
  set density 0.0
  set grids {}
  foreach layer_name $layers track_count $tracks {
    set grid [$::block findTrackGrid [[$::db getTech] findLayer $layer_name]]
    if {$edge eq "south"} {
      lassign [$grid getGridPatternX 0] origin lines step
    } else {
      lassign [$grid getGridPatternY 0] origin lines step
    }
    dict set grids $layer_name [list $origin [expr {$step * $track_count}]]
    set density [expr {$density + double($::dbu) / ($step * $track_count)}]
  }
  set span [expr {[llength $names] / $density}]
  set slots {}
  dict for {layer_name grid} $grids {
    lassign $grid origin step
    set first [expr {int(ceil((($centre - $span / 2 - 2.0) * $::dbu - $origin) / $step))}]
    set last [expr {int((($centre + $span / 2 + 2.0) * $::dbu - $origin) / $step)}]
    for {set slot $first} {$slot <= $last} {incr slot} {
      lappend slots [list [expr {double($origin + $slot * $step) / $::dbu}] $layer_name]
    }
  }
  set slots [lsort -real -index 0 $slots]
  set spare [expr {[llength $slots] - [llength $names]}]
  set slots [lrange $slots [expr {$spare / 2}] [expr {$spare / 2 + [llength $names] - 1}]]
  foreach pin $names slot $slots {
    lassign $slot position layer_name
    set location [expr {$edge eq "south" ? [list $position 0] : [list 0 $position]}]
    place_pin -pin_name $pin -layer $layer_name -location $location -force_to_die_boundary
  }
  list [lindex $slots 0 0] [lindex $slots end 0]
}

set south_pins [pin_names $south_pin_order]
set west_pins [pin_names $west_pin_order]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni [concat $south_pins $west_pins]} {
    error "port [$bterm getName] is missing from the pin order"
  }
}
lassign [place_pin_run $south_pins south $south_pin_layers $south_pin_tracks [expr {$die_width / 2}]] \
  links_west links_east
lassign [place_pin_run $west_pins west $west_pin_layers $west_pin_tracks [expr {($core_lly + $strip_top) / 2}]] \
  west_first west_last
puts [format "floorplan: link pins %.3f to %.3f um, west pins %.3f to %.3f um" \
  $links_west $links_east $west_first $west_last]

# buffer macros in a row on the strip's south edge, stepping away from the
# link pins. their pins are on the west edge, so a group west of the links is
# mirrored to face east.
set macro_y [snap_up $core_lly 0.048]
foreach {prefix side} $buffer_groups {
  if {$side eq "west"} {
    set edge [expr {$links_west - $macro_gap}]
  } else {
    set edge [expr {$links_east + $macro_gap}]
  }
  foreach name [instances_of $buffer_macro "$prefix."] {
    set width [microns [[[$block findInst $name] getMaster] getWidth]]
    if {$side eq "west"} {
      set x [snap_down [expr {$edge - $width}] 0.054]
      set orientation MY
      set edge [expr {$x - $macro_gap}]
    } else {
      set x [snap_up $edge 0.054]
      set orientation R0
      set edge [expr {$x + $width + $macro_gap}]
    }
    place_macro -macro_name $name -location [list $x $macro_y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f %s" $name $x $macro_y $orientation]
  }
}

# taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 1_floorplan
