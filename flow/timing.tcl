set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLOW_CORNER)
set name [string tolower $corner]
set report $::env(FLOW_TIMING)

# technology, cells and macros at this corner alone
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
set macro_list [open $::env(FLOW_MACROS)]
foreach line [split [string trim [read $macro_list]] "\n"] {
  lassign $line master lef lib
  read_lef $lef
  set view "[file rootname $lib]_$name.lib"
  read_liberty [expr {$corner ne "SS" && [file exists $view] ? $view : $lib}]
}
close $macro_list
read_def $::env(FLOW_DEF)

# parasitics before and after the constraints, as in sign-off, since the port
# budgets take their reference register from the clock arrivals
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

proc below_zero {delay args} {
  llength [find_timing_paths -path_delay $delay -slack_max -1e-3 -group_path_count 1000000 -endpoint_path_count 1 {*}$args]
}

foreach {check delay} {setup max hold min} {
  puts [format "timing %s %s: worst %+.1f ps, %d endpoints below zero" $corner $check \
    [sta::worst_slack -$delay] [below_zero $delay]]
}

# slack of the paths through named nets
if {[info exists ::env(FLOW_THROUGH)]} {
  foreach net $::env(FLOW_THROUGH) {
    if {[llength [get_nets -quiet $net]] == 0} {
      puts "timing $corner: no net $net"
      exit 1
    }
    foreach {check delay} {setup max hold min} {
      set path [find_timing_paths -through [get_nets $net] -path_delay $delay]
      puts [format "timing %s %s through %s: %s" $corner $check $net \
        [expr {[llength $path] ? [format "%+.1f ps" [get_property [lindex $path 0] slack]] : "none"}]]
    }
  }
}

file delete $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -digits 1 >> $report
if {[info exists ::env(FLOW_THROUGH)]} {
  foreach net $::env(FLOW_THROUGH) {
    report_checks -through [get_nets $net] -path_delay min_max -digits 1 >> $report
  }
}
