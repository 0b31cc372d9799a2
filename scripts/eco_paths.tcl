set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(PATHS_CORNER)
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$delay eq "min" ? "hold" : "setup"}]

# cells, memories and the tile's view at this corner alone
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
set macro_list [open $::env(PATHS_MACROS)]
foreach line [split [string trim [read $macro_list]] "\n"] {
  read_liberty [lindex $line 2]
}
close $macro_list
read_liberty $::env(PATHS_TILE_VIEW)

read_verilog $::env(PATHS_NETLIST)
link_design dpu_cluster
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# worst path through each group of the change's nets; a group that no path
# crosses fails, as it would leave a new path untimed
set missing 0
foreach {label nets} $::env(PATHS_GROUPS) {
  set worst ""
  foreach net [split $nets ,] {
    foreach path [find_timing_paths -path_delay $delay -through [get_nets $net] -group_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
  }
  if {$worst eq ""} {
    puts "paths $corner: $label: no timed path through $nets"
    incr missing
    continue
  }
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  puts [format "paths %s: %s: %s slack %.1f ps, %s -> %s" $corner $label $check [get_property $worst slack] $start $end]
  report_checks -path_delay $delay -through [get_nets [lindex [split $nets ,] 0]] -format full_clock_expanded -digits 1
}
if {$missing} {
  exit 1
}
