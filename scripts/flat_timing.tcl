set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out
set started [clock seconds]

# the timer's own settings, kept with the tools
if {[info exists ::env(FLAT_TIMER_SETUP)]} {
  source $::env(FLAT_TIMER_SETUP)
}

# cells and memories at this corner alone
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
set macro_list [open $::env(FLAT_MACROS)]
foreach line [split [string trim [read $macro_list]] "\n"] {
  read_liberty [lindex $line 2]
}
close $macro_list

# flat: both routed netlists, each tile copy linked to the tile's own netlist
# and parasitics. top and tile time each level alone in this same timer, the
# top with the tile's view at this corner as its own sign-off reads it.
if {$mode eq "tile"} {
  read_verilog $::env(FLAT_TILE_NETLIST)
  link_design dpu_tile
  set sdc $::env(FLAT_TILE_SDC)
} else {
  if {$mode eq "top"} {
    read_liberty $::env(FLAT_TILE_VIEW)
  } else {
    read_verilog $::env(FLAT_TILE_NETLIST)
  }
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design -hier dpu_cluster
  set sdc $::env(FLAT_SDC)
}

proc read_parasitics {} {
  if {$::mode eq "tile"} {
    read_spef $::env(FLAT_TILE_SPEF)
    return
  }
  read_spef $::env(FLAT_TOP_SPEF)
  if {$::mode eq "flat"} {
    dict for {tile spef} $::env(FLAT_TILE_SPEFS) {
      read_spef -path $tile $spef
    }
  }
}

# Port budgets. The constraints set each port's budget against the register
# that sign-off's helper finds nearest the mean clock arrival. The top's own
# session, where the tiles are views, takes it among the top's registers, as
# the top's sign-off does. In the flat design the helper averages over the
# tiles' registers as well, three quarters of the cluster's, and the budgets
# move with the tiles' insertion delay: at release 1.4's 850 MHz top it took a
# register 13.8 ps earlier at FF and read the link inputs' hold at -8.7 ps,
# where the top's session and sign-off read +5.0 and +4.2 ps. So the top's
# session writes its reference register of each clock to FLAT_REFERENCES, and
# the flat session sets the same budgets against them and names the
# register that the helper would have taken instead.
set references_file [expr {[info exists ::env(FLAT_REFERENCES)] ? $::env(FLAT_REFERENCES) : ""}]
set references {}
set recorded {}
set helper_picks {}
if {$mode eq "flat"} {
  if {$references_file eq "" || ![file exists $references_file]} {
    puts "flat $corner: no reference registers of the top's session in '$references_file'"
    exit 1
  }
  set stream [open $references_file]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {[llength $line] != 2} {
      puts "flat $corner: cannot read '$line' in $references_file"
      exit 1
    }
    dict set references {*}$line
  }
  close $stream
}

proc object_name {object} {
  if {[catch {get_full_name $object} name]} {
    return $object
  }
  return $name
}

proc budget_reference {command args} {
  set at [lsearch -exact $args -reference_pin]
  set by [lsearch -exact $args -clock]
  if {$at >= 0 && $by >= 0} {
    set clock [object_name [lindex [get_clocks [lindex $args $by+1]] 0]]
    set pin [object_name [lindex $args $at+1]]
    if {$::mode eq "top"} {
      dict set ::recorded $clock $pin
    } elseif {$::mode eq "flat"} {
      if {![dict exists $::references $clock]} {
        error "no reference register of the top's session for clock $clock"
      }
      dict set ::helper_picks $clock $pin
      lset args $at+1 [get_pins [dict get $::references $clock]]
    }
  }
  uplevel 1 [list ::flat_budget_$command {*}$args]
}

# parasitics before and after the constraints, as in sign-off
read_parasitics
set ::clock_tree_built 1
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::flat_budget_$command
  interp alias {} ::$command {} budget_reference $command
}
read_sdc $sdc
foreach command {set_input_delay set_output_delay} {
  interp alias {} ::$command {}
  rename ::flat_budget_$command ::$command
}
if {$mode eq "top" && $references_file ne ""} {
  set stream [open $references_file w]
  dict for {clock pin} $recorded {
    puts $stream [list $clock $pin]
  }
  close $stream
}
dict for {clock pin} $recorded {
  puts "$mode $corner budgets: $clock at $pin"
}
dict for {clock pin} $references {
  puts "$mode $corner budgets: $clock at $pin as in the top's session, where the flat design's mean would take [dict get $helper_picks $clock]"
}
set_propagated_clock [all_clocks]
read_parasitics
report_parasitic_annotation

# registers and boundary pins of each tile copy, and the top's registers
set tiles [lsort [lmap cell [get_cells -filter "ref_name == dpu_tile" *] {get_full_name $cell}]]
set top_registers {}
set tile_registers {}
foreach cell [all_registers -cells] {
  if {$mode eq "tile" || [string match u_tile*/* [get_full_name $cell]]} {
    lappend tile_registers $cell
  } else {
    lappend top_registers $cell
  }
}
foreach tile $tiles {
  set inputs($tile) [get_pins -of_objects [get_cells $tile] -filter "direction == input && name != clk"]
  set outputs($tile) [get_pins -of_objects [get_cells $tile] -filter "direction == output"]
}
set tile_inputs [concat {*}[lmap tile $tiles {set inputs($tile)}]]
set tile_outputs [concat {*}[lmap tile $tiles {set outputs($tile)}]]

# worst slack, total negative slack and failing endpoints of a set of paths
proc summary {delay args} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  list $worst $total $failing
}

proc ps {value} {
  if {$value eq ""} {
    return none
  }
  format %+.1f $value
}

# a figure of a level's sign-off report, in ps
proc signoff_figure {report name} {
  if {![file exists $report]} {
    return ""
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {![regexp "\"$name\": (\[-0-9.eE+\]+)" $text -> value]} {
    return ""
  }
  expr {$value * 1000.0}
}

set failed 0
set name [string tolower $corner]
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  set figure ${check}_slack_func_${corner}_ns
  puts [format "%s %s %s: wns %s ps, tns %.1f ps; sign-off top %s ps, tile %s ps" $mode $corner $check \
    [ps $worst] $total [ps [signoff_figure $::env(FLAT_TOP_RESULT) $figure]] \
    [ps [signoff_figure $::env(FLAT_TILE_RESULT) $figure]]]
  if {$mode eq "flat" && $worst < 0} {
    set failed 1
  }

  set paths(into) [list -from $top_registers -through $tile_inputs]
  set paths(out) [list -through $tile_outputs -to $top_registers]
  set paths(inside) [list -from $tile_registers -to $tile_registers]
  set groups [dict get {flat {into out inside} top {into out} tile inside} $mode]
  foreach group $groups {
    lassign [summary $delay {*}$paths($group)] worst total failing
    puts [format "%s %s %s %s tiles: wns %s ps, tns %.1f ps, %d failing" \
      $mode $corner $check $group [ps $worst] $total $failing]
  }
  foreach tile $tiles {
    puts [format "%s %s %s %s: into %s ps, out %s ps" $mode $corner $check $tile \
      [ps [lindex [summary $delay -from $top_registers -through $inputs($tile)] 0]] \
      [ps [lindex [summary $delay -through $outputs($tile) -to $top_registers] 0]]]
  }

  set report $out/${mode}_${name}_$check.rpt
  file delete $report
  foreach group $groups {
    report_checks -path_delay $delay {*}$paths($group) -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
  }
  report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
}

puts [format "%s %s: %s in %d s" $mode $corner [expr {$failed ? "FAIL" : "PASS"}] [expr {[clock seconds] - $started}]]
if {$failed} {
  exit 1
}
