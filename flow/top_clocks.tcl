source [file dirname [info script]]/setup.tcl
read_db $build/$::env(FLOW_STAGE).odb
source $platform/setRC.tcl
set corner [string tolower [lindex $corners 0]]

# parasitics ahead of the constraints, as in sign-off
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  read_spef $::env(FLOW_SPEF)
} else {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# the tile's own tree delay from its view at this corner, midway between the
# min and max clock tree paths, at the slew that reaches its clk pin
proc lookup {table slew} {
  lassign $table index values
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index $i-1]
  set x1 [lindex $index $i]
  set y0 [lindex $values $i-1]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

foreach line $macros {
  if {[lindex $line 0] eq $tile_master} {
    set view [macro_liberty [lindex $line 2] [string toupper $corner]]
  }
}
set stream [open $view]
set text [read $stream]
close $stream
set path_pattern {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}
set index_pattern {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)}
foreach bound {min max} {
  regexp [format $path_pattern $bound] $text -> template values
  regexp [format $index_pattern $template] $text -> index
  set tree($bound) [list [split $index ,] [split $values ,]]
}

proc pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {($early + $late) / 2}
}

set top [mean_clock_arrival clk]
puts [format "clocks %s: top registers at %.1f ps on average" $corner $top]
foreach inst [lsort [get_cells -filter "ref_name == $tile_master" *]] {
  set pin [get_pins [get_full_name $inst]/clk]
  set arrival [pin_arrival $pin]
  set slew [get_property $pin slew_max_rise]
  set inside [expr {([lookup $tree(min) $slew] + [lookup $tree(max) $slew]) / 2}]
  puts [format "clocks %s: %s clk at %.1f ps, slew %.1f ps, its tree %.1f ps, registers at %.1f ps, %+.1f ps from the top's" \
    $corner [get_full_name $inst] $arrival $slew $inside [expr {$arrival + $inside}] [expr {$arrival + $inside - $top}]]
}
report_clock_skew -digits 1
report_clock_latency -digits 1
