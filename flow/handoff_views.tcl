set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set views $::env(FLOW_VIEWS)
set corner $::env(FLOW_CORNER)
set level $::env(FLOW_LEVEL)
set name [string tolower $corner]
file mkdir $views

read_db $build/7_final.odb

# the timer's own settings, kept with the tools
if {[info exists ::env(FLOW_TIMER_SETUP)]} {
  source $::env(FLOW_TIMER_SETUP)
}

# cells and macros of this corner only
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
set macro_list [open $::env(FLOW_MACROS)]
foreach line [split [string trim [read $macro_list]] "\n"] {
  set path [lindex $line 2]
  set view "[file rootname $path]_$name.lib"
  read_liberty [expr {$corner ne "SS" && [file exists $view] ? $view : $path}]
}
close $macro_list

# constraints without the driving cell, which names the slow library and would
# be counted into every arc of the model
set source [open $::env(FLOW_SDC)]
set lines [split [read $source] "\n"]
close $source
set sdc $views/$level.views.sdc
set stream [open $sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $stream

# Parasitics of sign-off's extraction, read before and after the constraints as
# sign-off reads them, so that the port budgets take their reference register
# from extracted clock arrivals.
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(FLOW_SPEF)

write_timing_model -library_name ${level}_$name $views/${level}_$name.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_sdc -no_timestamp $views/$level.sdc
}
