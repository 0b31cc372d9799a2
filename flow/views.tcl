set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set views $::env(FLOW_VIEWS)
set corner $::env(FLOW_CORNER)
set level $::env(FLOW_LEVEL)
file mkdir $views

read_db $build/7_final.odb

# cells and macros of this corner only; with two corners loaded the fast view
# takes the slow clock-to-output and hides hold misses at the top
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
# a macro with views at several corners has this corner's beside its slow one
set macro_list [open $::env(FLOW_MACROS)]
foreach line [split [string trim [read $macro_list]] "\n"] {
  set path [lindex $line 2]
  set view "[file rootname $path]_[string tolower $corner].lib"
  read_liberty [expr {$corner ne "SS" && [file exists $view] ? $view : $path}]
}
close $macro_list

# the driving cell names the slow library and would be counted into every
# arc of the model, so the view is written without it
set source [open $::env(FLOW_SDC)]
set lines [split [read $source] "\n"]
close $source
set sdc $views/$level.views.sdc
set stream [open $sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $stream
set ::clock_tree_built 1
read_sdc $sdc

set name [string tolower $corner]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${level}_$name.spef
read_spef $views/${level}_$name.spef

# the slow view keeps the plain name, which synthesis of the top looks for
set view [expr {$corner eq "SS" ? "$views/$level.lib" : "$views/${level}_$name.lib"}]
write_timing_model -library_name ${level}_$name $view

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog $views/$level.v
  write_sdc -no_timestamp $views/$level.sdc
}
