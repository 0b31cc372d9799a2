# Worst setup slack at the slow corner and hold slack at the fast corner of
# the paths into and out of the memories, by pin, and into their clock gates.
# FLOW_CORNERS="SS FF" FLOW_STAGE=5_cts (or FLOW_DEF, FLOW_SPEF) and the
# stage's other FLOW_* variables, run in the layout tool's shell
source [file dirname [info script]]/hold_setup.tcl

set block [ord::get_db_block]
set slow [string tolower [lindex $corners 0]]
set fast [string tolower [lindex $corners end]]

proc worst {kind corner pins direction} {
  set option [expr {$direction eq "to" ? "-to" : "-from"}]
  set path [lindex [find_timing_paths -path_delay $kind -corner $corner $option $pins] 0]
  expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}
}

set groups {}
set gate_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set port [get_property $pin lib_pin_name]
    if {[get_property $pin is_clock]} {
      continue
    }
    regsub {\[[0-9]+\]$} $port {} bus
    dict lappend groups [list [$master getName] $bus [get_property $pin direction]] $pin
  }
}
foreach cell [get_cells -hierarchical *u_icg] {
  set name [get_full_name $cell]
  if {[string match *u_sram.u_cg* $name]} {
    lappend gate_pins [get_pins $name/ENA]
  }
}

if {![dict size $groups]} {
  puts "macro slack: no macros in [$block getName]"
  exit 1
}
dict for {key pins} $groups {
  lassign $key master bus direction
  if {$direction eq "input"} {
    set setup [worst max $slow $pins to]
    set hold [worst min $fast $pins to]
  } else {
    set setup [worst max $slow $pins from]
    set hold [worst min $fast $pins from]
  }
  if {$bus eq "wmask_in"} {
    continue
  }
  puts "macro slack: $master $bus ($direction, [llength $pins] pins): setup $setup ps at $slow, hold $hold ps at $fast"
}
if {[llength $gate_pins]} {
  puts "macro slack: macro clock gate enables ([llength $gate_pins] pins): setup [worst max $slow $gate_pins to] ps at $slow, hold [worst min $fast $gate_pins to] ps at $fast"
}
puts "macro slack: whole tile: setup [format %.1f [sta::worst_slack -max -corner $slow]] ps at $slow, hold [format %.1f [sta::worst_slack -min -corner $fast]] ps at $fast"
