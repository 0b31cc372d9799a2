set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
source [file dirname [info script]]/$level.tcl
# a speed grade's own settings, over release 1.0's
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source [file dirname [info script]]/$level-$::env(FLOW_GRADE).tcl
}

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_list [open $::env(FLOW_MACROS)]
set macros [split [string trim [read $macro_list]] "\n"]
close $macro_list
foreach line $macros {
  read_lef [lindex $line 1]
}

# a macro's view at another corner lies beside its slow one with the corner's
# name added (dpu_tile_ff.lib), and a macro with one view keeps it at every corner
proc macro_liberty {path corner} {
  set view "[file rootname $path]_[string tolower $corner].lib"
  expr {$corner ne "SS" && [file exists $view] ? $view : $path}
}

# cells and macros at each corner of the stage, the slow corner first; the
# macros come after the cells so that these set the units
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "SS"}]
if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
}
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner [string tolower $corner]] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}$scene [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach line $macros {
    read_liberty {*}$scene [macro_liberty [lindex $line 2] $corner]
  }
}

# the timer's own settings, read after the constraints in every stage that
# repairs
proc layout_timer {} {
  if {[info exists ::env(FLOW_LAYOUT_TIMER)] && $::env(FLOW_LAYOUT_TIMER) ne ""} {
    source $::env(FLOW_LAYOUT_TIMER)
  }
}

proc save_stage {name} {
  write_db $::build/$name.odb
}
