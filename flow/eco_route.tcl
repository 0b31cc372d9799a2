source [file dirname [info script]]/setup.tcl
read_def $::env(FLOW_DEF)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every other net arrives as fixed special wiring, so the router can only
# move the touched nets: it rips up neighbours to clear its own violations,
# whatever their wire type or dont_touch says.
set block [ord::get_db_block]
set held 0
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    incr held
  } elseif {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
set report [open $build/metal_eco.rpt a]
puts $report "routing session: [llength $open] nets to route, $held special nets held"

global_route -verbose
set start [clock seconds]
detailed_route -output_drc $build/eco_route_drc.rpt -bottom_routing_layer $route_bottom \
  -top_routing_layer $route_top -verbose 1
puts $report "detailed route took [expr {[clock seconds] - $start}] s"
write_def $::env(FLOW_ROUTED)

# a violation left among the touched nets fails here, ahead of the splice
set drc [open $build/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
puts $report "violations left by the router: $violations"
close $report
if {$violations} {
  error "eco_route: the router left $violations violations, see $build/eco_route_drc.rpt"
}
