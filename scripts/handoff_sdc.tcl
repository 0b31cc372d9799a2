set platform $::env(FLOW_HOME)/platforms/asap7
set corner SS

proc stop {text} {
  puts "handoff_sdc: $text"
  exit 1
}

foreach name {HANDOFF_NETLIST HANDOFF_TOP HANDOFF_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set netlist $::env(HANDOFF_NETLIST)
set top $::env(HANDOFF_TOP)
set sdc $::env(HANDOFF_SDC)

# cells at the slow corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {![llength $found]} {
      stop "no $group $vt Liberty at $corner in $platform"
    }
    read_liberty [lindex $found 0]
  }
}

# macros and blocks as the layout read them
if {[info exists ::env(HANDOFF_MACROS)] && $::env(HANDOFF_MACROS) ne ""} {
  set stream [open $::env(HANDOFF_MACROS)]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {[llength $line] != 3} {
      stop "$::env(HANDOFF_MACROS): expected a name, a LEF and a Liberty, got: $line"
    }
    read_lef [lindex $line 1]
    read_liberty [lindex $line 2]
  }
  close $stream
}

read_verilog $netlist
if {[catch {link_design $top} message]} {
  stop "cannot link $top: $message"
}

# fill, decap and tap cells carry no logic and have no timing view
set unlinked {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell liberty_cell] eq "NULL" && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    lappend unlinked "[get_full_name $cell] ($master)"
  }
}
if {[llength $unlinked]} {
  stop "no timing view for [llength $unlinked] instances: [lrange $unlinked 0 4]"
}

# the driver reads every message between these two lines
puts "handoff_sdc: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  puts "handoff_sdc: error: $message"
  exit 1
}
puts "handoff_sdc: read $sdc, clocks [lmap clock [all_clocks] {get_name $clock}]"
