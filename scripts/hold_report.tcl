source [file dirname [info script]]/hold_setup.tcl

# the worst hold path to every endpoint, and the hold buffers on it, grouped by
# where the path starts and ends
proc group_of {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[$end is_top_level_port]} {
    return "output ports"
  }
  set module [lindex [split [get_full_name [$end instance]] .] 0]
  if {[get_property [$end instance] ref_name] eq $::tile_master} {
    return "tile inputs"
  }
  if {[$start is_top_level_port]} {
    return "ports into $module"
  }
  return "registers into $module"
}

set mean [mean_clock_arrival clk]
set buffers {}
set endpoints {}
set arrivals {}
set slacks {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  set group [group_of $path]
  dict incr endpoints $group
  dict lappend slacks $group [get_property $path slack]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[string match hold* $name] || [string match eco_hold* $name]} {
      dict set buffers $group $name 1
    }
  }
  set end [get_property $path endpoint]
  if {[string match "ports into *" $group] && ![$end is_top_level_port]} {
    set clock_pin [lindex [get_pins -of_objects [$end instance] -filter "is_clock == 1"] 0]
    if {$clock_pin ne "" && [set arrival [pin_arrival $clock_pin]] ne ""} {
      dict lappend arrivals $group $arrival
    }
  }
}

set names [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
set total [expr {[llength [lsearch -all $names hold*]] + [llength [lsearch -all $names eco_hold*]]}]
puts [format "hold %s: %d hold buffers, registers clocked at %.1f ps on average" $corner $total $mean]
foreach group [lsort [dict keys $endpoints]] {
  set count [expr {[dict exists $buffers $group] ? [dict size [dict get $buffers $group]] : 0}]
  set times [dict get $slacks $group]
  set line [format "hold %s: %s: %d endpoints, %d hold buffers, slack %.1f ps worst and %.1f ps on average" \
    $corner $group [dict get $endpoints $group] $count [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  if {[dict exists $arrivals $group]} {
    set times [dict get $arrivals $group]
    set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    append line [format ", endpoints clocked at %.1f ps on average (%+.1f ps from the mean), %.1f to %.1f ps" \
      $average [expr {$average - $mean}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  puts $line
}

# one link input's hold path in full
report_checks -path_delay min -from [get_ports {op_data[100]}] -format full_clock_expanded -fields {slew cap} -digits 1
