set platform $::env(FLOW_HOME)/platforms/asap7
set run $::env(SHIFT_SIGNOFF)
set sdc_file $::env(SHIFT_SDC)
set corner SS

# The clock gates' CLK to GCLK fall arc carries a when condition on ENA and SE.
# With scan_en held by case analysis the timer then passes no clock through a
# gate, and every gated register drops out of the shift. The copy read here
# leaves that condition out, as sign-off's own copy of the library does.
proc gate_arcs_unconditional {source target} {
  set in [open "|gzip -dcf $source"]
  set out [open $target w]
  set cell ""
  set pin ""
  set group ""
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> group]} {
    } elseif {[string match ICG* $cell] && $pin eq "GCLK" && $group eq "timing"
              && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;} $line]} {
      incr dropped
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  return $dropped
}

# cells, memories and the tile's view at the slow corner
file mkdir $::env(SHIFT_WORK)
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    if {$group eq "SEQ"} {
      set copy $::env(SHIFT_WORK)/[regsub {\.gz$} [file tail $lib] ""]
      set dropped [gate_arcs_unconditional $lib $copy]
      if {!$dropped} {
        puts "shift: no clock gate arc with a when condition in [file tail $lib]"
        exit 1
      }
      set lib $copy
    }
    read_liberty $lib
  }
}
foreach lib $::env(SHIFT_MACRO_LIBS) {
  read_liberty $lib
}
read_liberty $::env(SHIFT_TILE_VIEW)

read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# a mode file without scan_en held at 1 times the capture instead of the shift
set scan_enable [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]]
if {$scan_enable ne "1"} {
  puts "shift: scan_en is not held at 1 in $sdc_file"
  exit 1
}

proc cell_of {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return ""
  }
  get_property [get_cells -of_objects $pin] ref_name
}

proc is_scan_register {pin} {
  regexp {^SDF[HL]x} [cell_of $pin]
}

proc is_repeater {pin} {
  regexp {^(BUF|INV|HB)\w*_ASAP7} [cell_of $pin]
}

proc is_tile {pin} {
  expr {[cell_of $pin] eq "dpu_tile"}
}

proc pin_of {pin} {
  lindex [split [get_full_name $pin] /] end
}

proc same_instance {a b} {
  expr {[get_full_name [get_cells -of_objects $a]] eq [get_full_name [get_cells -of_objects $b]]}
}

# A chain link runs from a scan_in port, a register's Q or QN or a tile's
# scan_out to a register's SI, a tile's scan_in or a scan_out port, through
# repeaters alone. The kind names the two ends, or "" off a chain.
proc link_kind {path} {
  set points [lmap point [get_property $path points] {get_property $point pin}]
  set start [lindex $points 0]
  set end [lindex $points end]
  set inner [lrange $points 1 end-1]

  if {[sta::Pin_is_top_level_port $start]} {
    if {![string match {scan_in\[*\]} [get_full_name $start]]} {
      return ""
    }
    set from port
  } elseif {[is_tile $start]} {
    if {![string match {scan_out\[*\]} [pin_of $start]]} {
      set start [lindex $inner 0]
      set inner [lrange $inner 1 end]
      if {$start eq "" || ![is_tile $start] || ![string match {scan_out\[*\]} [pin_of $start]]} {
        return ""
      }
    }
    set from tile
  } elseif {[is_scan_register $start]} {
    if {[pin_of $start] eq "CLK"} {
      set output [lindex $inner 0]
      set inner [lrange $inner 1 end]
      if {$output eq "" || ![same_instance $output $start]} {
        return ""
      }
      set start $output
    }
    if {[pin_of $start] ni {Q QN}} {
      return ""
    }
    set from register
  } else {
    return ""
  }

  if {[sta::Pin_is_top_level_port $end]} {
    if {![string match {scan_out\[*\]} [get_full_name $end]]} {
      return ""
    }
    set to port
  } elseif {[is_tile $end] && [string match {scan_in\[*\]} [pin_of $end]]} {
    set to tile
  } elseif {[is_scan_register $end] && [pin_of $end] eq "SI"} {
    set to register
  } else {
    return ""
  }

  foreach pin $inner {
    if {![is_repeater $pin]} {
      return ""
    }
  }
  return "$from to $to"
}

# the mode file's own lines and those of the files it sources by a relative path
proc sdc_lines {file} {
  set sdc [open $file]
  set lines [split [read $sdc] "\n"]
  close $sdc
  set all {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced] && [file pathtype $sourced] eq "relative"} {
      lappend all {*}[sdc_lines $sourced]
    } else {
      lappend all $line
    }
  }
  return $all
}

proc exception_of {path} {
  if {![$path is_path_delay]} {
    return "none, the period of [get_name [get_property $path endpoint_clock]]"
  }
  set from [get_name [get_property $path startpoint_clock]]
  set to [get_name [get_property $path endpoint_clock]]
  set found {}
  foreach line [sdc_lines $::sdc_file] {
    if {[regexp {^\s*set_max_delay\s} $line]
        && [regexp "\\-from \\\[get_clocks $from\\\]" $line]
        && [regexp "\\-to \\\[get_clocks $to\\\]" $line]} {
      lappend found [string trim $line]
    }
  }
  if {[llength $found] != 1} {
    return "a maximum delay from $from to $to"
  }
  lindex $found 0
}

proc summary {path} {
  format "setup slack %.1f ps, %s (%s) -> %s (%s)" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_name [get_property $path startpoint_clock]] \
    [get_full_name [get_property $path endpoint]] [get_name [get_property $path endpoint_clock]]
}

# The next search frees these path ends, so each path is kept as its slack,
# text and pins.
proc kept {path} {
  list [get_property $path slack] [summary $path] [get_property $path startpoint] [get_property $path endpoint]
}

# worst setup path of the mode
set found [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {![llength $found]} {
  puts "shift: no timed setup path in shift mode"
  exit 1
}
set mode_path [kept [lindex $found 0]]
set mode_exception [exception_of [lindex $found 0]]

# chain ends
set ends {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[regexp {^SDF[HL]x} $cell]} {
    lappend ends {*}[get_pins -of_objects $inst -filter "lib_pin_name == SI"]
  } elseif {$cell eq "dpu_tile"} {
    lappend ends {*}[get_pins -of_objects $inst -filter "lib_pin_name =~ scan_in*"]
  }
}
set ends [concat $ends [get_ports -quiet {scan_out[*]}]]

# worst path into each end, by kind of link
set links 0
set off_chain {}
set shift_path ""
set worst_by_kind {}
foreach path [find_timing_paths -path_delay max -to $ends -group_path_count [expr {[llength $ends] + 1}] \
                -endpoint_path_count 1] {
  set kind [link_kind $path]
  if {$kind eq ""} {
    lappend off_chain [summary $path]
    continue
  }
  incr links
  set slack [get_property $path slack]
  if {$shift_path eq "" || $slack < [lindex $shift_path 0]} {
    set shift_path [kept $path]
  }
  if {![dict exists $worst_by_kind $kind] || $slack < [lindex [dict get $worst_by_kind $kind] 0]} {
    dict set worst_by_kind $kind [kept $path]
  }
}

puts "shift: worst shift-mode path: [lindex $mode_path 1]"
puts "shift: worst shift-mode path: exception: $mode_exception"
foreach line $off_chain {
  puts "shift: off a chain: $line"
}
puts "shift: $links of [llength $ends] chain ends timed along a chain, [llength $off_chain] off a chain"
if {$shift_path eq ""} {
  puts "shift: no path along a scan chain"
  exit 1
}
puts "shift: worst shift path: [lindex $shift_path 1]"
foreach kind [lsort [dict keys $worst_by_kind]] {
  puts "shift: worst $kind link: [lindex [dict get $worst_by_kind $kind] 1]"
}

foreach path [list $mode_path $shift_path] {
  report_checks -path_delay max -through [lindex $path 2] -to [lindex $path 3] \
    -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 1
}

# an end without a timed link leaves part of a chain unchecked
if {[llength $off_chain] || $links != [llength $ends]} {
  puts "shift: [expr {[llength $ends] - $links}] chain ends without a timed link"
  exit 1
}
