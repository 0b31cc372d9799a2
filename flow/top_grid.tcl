source [file dirname [info script]]/setup.tcl
read_db $build/2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the M5 and M6 straps serve the strip alone. a blockage on both layers over
# the tiles' row keeps them out of it while the grid is built, so that none
# runs up to a tile's pins. it starts half a halo above the last row, where
# the straps still reach that row's rail.
set strip_top 0
foreach row [$block getRows] {
  set strip_top [expr {max($strip_top, [[$row getBBox] yMax])}]
}
set strip_top [expr {$strip_top + round($tile_halo / 2 * $dbu)}]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set blockages {}
foreach layer_name {M5 M6} {
  lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [$die xMin] $strip_top [$die xMax] [$die yMax]]
}

# cell rails on M1 and M2 and straps on M5 and M6 in the strip, then M7 over
# the die and M8 and M9 for the bumps
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
set m7_pairs [expr {[info exists m7_strap_spacing] ? [list -spacing $m7_strap_spacing] : {}}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width {*}$m7_pairs -pitch $m7_strap_pitch \
  -offset $m7_strap_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset 1.0 -extend_to_boundary

# a grade may add a strap of each rail close to every tile's centre line, where
# the tile's supply pins meet the top's M7. each stops at the core's edge, so
# the top's abstract keeps release 1.0's supply pins at the die's edges.
if {[info exists m7_tile_straps] && $m7_tile_straps} {
  set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set placed {}
  for {set x [expr {$core_x + $m7_strap_offset}]} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $m7_strap_pitch}]} {
    lappend placed [list $x VDD] [list [expr {$x + $m7_strap_pitch / 2}] VSS]
  }
  set clearance [expr {$m7_strap_width + $m7_tile_strap_spacing}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
      continue
    }
    set bounds [$inst getBBox]
    set centre [expr {([$bounds xMin] + [$bounds xMax]) / 2.0 / $dbu}]
    foreach net {VDD VSS} {
      set near 0
      foreach strap $placed {
        lassign $strap x strap_net
        if {$strap_net eq $net && abs($x - $centre) < $clearance} {
          set near 1
        }
      }
      if {$near} {
        continue
      }
      for {set step 0} {$step < 200} {incr step} {
        set x [expr {$centre + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * 0.048}]
        set free 1
        foreach strap $placed {
          if {abs([lindex $strap 0] - $x) < $clearance} {
            set free 0
          }
        }
        if {$free} {
          break
        }
      }
      lappend placed [list $x $net]
      add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch [expr {[$die xMax] / double($dbu)}] \
        -offset [expr {$x - $core_x}] -number_of_straps 1 -nets $net
      puts [format "grid: %s M7 strap at %.3f um for [$inst getName], whose centre is at %.3f um" $net $x $centre]
    }
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the tiles' supply pins are their M6 straps, which the M7 straps cross
define_pdn_grid -name tiles -macro -cells [list $tile_master] -voltage_domains CORE \
  -halo [list $tile_halo $tile_halo $tile_halo $tile_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# the buffer macros' supply rails are M4 bars across their width, which the M5
# straps cross
define_pdn_grid -name macros -macro -cells [list $buffer_macro] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

save_stage 3_grid
