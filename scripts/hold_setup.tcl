source [file dirname [info script]]/../flow/setup.tcl
if {[info exists ::env(FLOW_DEF)]} {
  read_def $::env(FLOW_DEF)
} else {
  read_db $build/$::env(FLOW_STAGE).odb
}

# parasitics ahead of the constraints, as in sign-off, since the port budgets
# take their reference register from the clock arrivals when they are read
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  read_spef $::env(FLOW_SPEF)
} else {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
set corner [string tolower [lindex $corners 0]]

proc pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

