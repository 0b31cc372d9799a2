source [file dirname [info script]]/hold_setup.tcl

set block [ord::get_db_block]
set design [$block getName]

# hold buffers as the repair stages name them: hold* from the clock tree and
# route stages, eco_hold* from the post-route stage
set hold_buffers {}
set from_eco 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match hold* $name] || [string match eco_hold* $name]} {
    lappend hold_buffers $inst
    incr from_eco [string match eco_hold* $name]
  }
}
if {![llength $hold_buffers]} {
  puts "hold $corner: no hold buffers in $design"
  exit 1
}

# buffers and inverters carry a hold buffer's delay on to the pins it serves
set chain_masters {}
proc chain_cell {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::chain_masters $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set ::chain_masters $master [expr {$cell ne ""
      && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  dict get $::chain_masters $master
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# register, latch and macro pins with a hold check
set checked {}
foreach pin [all_registers -data_pins] {
  dict set checked [get_full_name $pin] 1
}

proc bus_of {name} {
  regsub {\[[0-9]+\]$} $name {}
}

# the first level of an instance's name, without bit index or register suffix
proc group_of_inst {name} {
  regexp {^[^.\[$]+} $name group
  return $group
}

# category and detail of one pin at the end of a chain; a logic input is
# followed along its worst hold path to the endpoint
proc sink_class {pin {followed 0}} {
  if {[$pin is_top_level_port]} {
    set name [get_full_name $pin]
    if {[string match scan_out* $name]} {
      return [list scan "scan_out ports" $name]
    }
    return [list "output ports" [bus_of $name] $name]
  }
  set name [get_full_name $pin]
  set inst [$pin instance]
  set port [get_property $pin lib_pin_name]
  set cell [get_lib_cells -of_objects $inst]
  set master [get_property $cell name]
  if {[get_property $pin is_clock]} {
    return [list unknown "$name is a clock pin"]
  }
  if {[get_property $cell is_clock_gate]} {
    return [list "clock gate enables" [group_of_inst [get_full_name $inst]] $name]
  }
  if {[dict exists $::checked $name]} {
    if {[[[$::block findInst [get_full_name $inst]] getMaster] isBlock]} {
      return [list "macro inputs" "$master [bus_of $port]" $name]
    }
    switch -- $port {
      SI {return [list scan "shift" $name]}
      D {return [list data "" $name]}
    }
    return [list unknown "$name is checked against a clock but is neither data, scan nor a macro input"]
  }
  if {$followed} {
    return [list unknown "$name ends a hold path but has no hold check"]
  }
  set path [lindex [find_timing_paths -path_delay min -through $pin] 0]
  if {$path eq ""} {
    return [list unknown "$name ($master) is no endpoint and no hold path runs through it"]
  }
  sink_class [get_property $path endpoint] 1
}

# the pins at the ends of the buffer and inverter chain behind a hold buffer
proc chain_sinks {inst} {
  set sinks {}
  set todo [list $inst]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    set output [output_of $current]
    if {$output eq "" || [set net [$output getNet]] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[chain_cell $load]} {
        lappend todo $load
      } else {
        lappend sinks [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [sta::get_port_pin [get_ports [$bterm getName]]]
    }
  }
  return $sinks
}

# the clock pin that launches or captures at a path's start or end
proc clock_pin_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  if {[get_property $pin is_clock]} {
    return $pin
  }
  lindex [get_pins -of_objects [$pin instance] -filter "is_clock == 1"] 0
}

set arrival_cache {}
proc cached_arrival {pin} {
  if {$pin eq ""} {
    return ""
  }
  set name [get_full_name $pin]
  if {![dict exists $::arrival_cache $name]} {
    dict set ::arrival_cache $name [pin_arrival $pin]
  }
  dict get $::arrival_cache $name
}

# Every buffer takes the first category that one of its chain's pins falls in,
# in the order below, since a buffer that feeds a macro and a register beside
# it is sized for the macro's hold time. Data pins go by the start of the
# worst hold path through the buffer, an input port or a register.
set order {"macro inputs" scan "output ports" "clock gate enables" data}
set problems {}
set groups {}
foreach inst $hold_buffers {
  set name [$inst getName]
  set input [lindex [get_pins -of_objects [get_cells $name] -filter "direction == input"] 0]
  if {![chain_cell $inst] || $input eq ""} {
    lappend problems [list $name "a [[$inst getMaster] getName], not a buffer"]
    continue
  }
  set sinks [chain_sinks $inst]
  if {![llength $sinks]} {
    lappend problems [list $name "drives no pin"]
    continue
  }
  set classes {}
  set pins {}
  foreach sink $sinks {
    lassign [sink_class $sink] category detail endpoint
    if {$category eq "unknown"} {
      lappend problems [list $name $detail]
      continue
    }
    dict set classes $category $detail
    dict lappend pins $category $endpoint
  }
  if {![dict size $classes]} {
    continue
  }
  set category [lindex [lmap candidate $order {expr {[dict exists $classes $candidate] ? $candidate : [continue]}}] 0]
  set detail [dict get $classes $category]
  set served [dict get $pins $category]
  set shared [expr {[dict size $classes] > 1}]

  set path [lindex [find_timing_paths -path_delay min -through $input] 0]
  if {$path eq ""} {
    lappend problems [list $name "no hold path runs through it"]
    continue
  }
  set start [get_property $path startpoint]
  if {$category eq "data"} {
    if {[$start is_top_level_port]} {
      set category "input ports"
      set detail [bus_of [get_full_name $start]]
    } else {
      set category others
      set detail "into [group_of_inst [get_full_name [[get_property $path endpoint] instance]]]"
    }
  } elseif {$category eq "scan" && [$start is_top_level_port]} {
    set detail "scan_in ports"
  }
  if {$category eq "macro inputs" && ![$start is_top_level_port]} {
    append detail " from [group_of_inst [get_full_name [$start instance]]]"
  }

  set key [list $category $detail]
  dict update groups $key group {
    dict incr group buffers
    dict incr group shared $shared
    foreach pin $served {
      dict set group endpoints $pin 1
    }
    dict lappend group slacks [get_property $path slack]
    set launch [cached_arrival [clock_pin_of $start]]
    if {$launch ne ""} {
      dict lappend group launch $launch
    }
    set capture [cached_arrival [get_property $path endpoint_clock_pin]]
    if {$capture ne ""} {
      dict lappend group capture $capture
    }
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set total [llength $hold_buffers]
puts [format "hold %s: %s has %d hold buffers, %d from repair in the clock tree and route stages and %d from the post-route stage, registers clocked at %.1f ps on average" \
  $corner $design $total [expr {$total - $from_eco}] $from_eco [mean_clock_arrival clk]]
set classified 0
foreach category {"macro inputs" scan "input ports" "clock gate enables" "output ports" others} {
  set keys [lsort [lmap key [dict keys $groups] {expr {[lindex $key 0] eq $category ? $key : [continue]}}]]
  if {![llength $keys]} {
    continue
  }
  set count [tcl::mathop::+ {*}[lmap key $keys {dict get $groups $key buffers}]]
  incr classified $count
  puts [format "hold %s: %s: %d hold buffers, %.1f%%" $corner $category $count [expr {100.0 * $count / $total}]]
  foreach key $keys {
    set group [dict get $groups $key]
    set line [format "hold %s: %s: %s: %d hold buffers serving %d endpoints, hold slack %.1f ps worst" \
      $corner {*}$key [dict get $group buffers] [dict size [dict get $group endpoints]] \
      [tcl::mathfunc::min {*}[dict get $group slacks]]]
    if {[dict get $group shared]} {
      append line [format ", %d also feed pins of another category" [dict get $group shared]]
    }
    if {[dict exists $group launch]} {
      append line [format ", launched at %.1f ps" [mean [dict get $group launch]]]
    }
    if {[dict exists $group capture]} {
      append line [format ", captured at %.1f ps" [mean [dict get $group capture]]]
    }
    puts $line
  }
}

set unclassified [lsort -unique [lmap problem $problems {lindex $problem 0}]]
foreach problem $problems {
  puts "hold $corner: cannot classify [join $problem {: }]"
}
if {[llength $unclassified] || $classified != $total} {
  puts "hold $corner: [llength $unclassified] of $total hold buffers unclassified"
  exit 1
}
