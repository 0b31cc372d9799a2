source [file dirname [info script]]/setup.tcl
read_db $build/4_place.odb

set failures {}

# every constraint names something
tee -variable sdc_messages -quiet [list read_sdc $::env(FLOW_SDC)]
if {[regexp {WARNING|ERROR} $sdc_messages]} {
  puts $sdc_messages
  lappend failures "constraints that match nothing or fail"
}

# every endpoint and port is timed
tee -variable setup_messages -quiet {check_setup -verbose}
tee -variable unconstrained -quiet {report_checks -unconstrained -path_delay max -format end -group_path_count 1000000}
if {[string trim $setup_messages] ne ""} {
  puts $setup_messages
  lappend failures "check_setup"
}
if {[regexp -nocase {unconstrained} $unconstrained]} {
  puts $unconstrained
  lappend failures "unconstrained endpoints"
}

# macros and cells legal
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# every supply pin on its net, and each net one connected grid
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "check: FAILED"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "check: passed"
