set platform $::env(FLOW_HOME)/platforms/asap7
set corner SS

proc stop {text} {
  puts "reset_paths: $text"
  puts "reset_paths: FAILED, the check cannot run"
  exit 1
}

proc given {name} {
  expr {[info exists ::env($name)] && [string trim $::env($name)] ne ""}
}

proc setting {name} {
  if {![given $name]} {
    stop "$name is not set"
  }
  string trim $::env($name)
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    stop "cannot read $path"
  }
  return $path
}

set netlist [readable [setting RESET_NETLIST]]
set sdc [readable [setting RESET_SDC]]
set top [setting RESET_TOP]
set ports [setting RESET_PORTS]

# cells, buffer macros and the tile's abstract and view
suppress_message STA 1212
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
if {[given RESET_MACROS]} {
  set macro_list [readable [setting RESET_MACROS]]
  set stream [open $macro_list]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {[llength $line] != 3} {
      stop "$macro_list: expected a name, a LEF and a Liberty, got: $line"
    }
    read_lef [readable [lindex $line 1]]
    read_liberty [readable [lindex $line 2]]
  }
  close $stream
}
if {[given RESET_TILE_LIB]} {
  read_lef [readable [setting RESET_TILE_LEF]]
  read_liberty [readable [setting RESET_TILE_LIB]]
}

# functional mode
read_verilog $netlist
if {[catch {link_design $top} message]} {
  stop "cannot link $top: $message"
}
set unlinked {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked]} {
  stop "no timing view for [llength $unlinked] instances: [lrange $unlinked 0 4]"
}
read_sdc $sdc

# reset ports and the first register of each synchronizer
foreach port $ports {
  if {![llength [get_ports -quiet $port]]} {
    stop "$top has no port $port"
  }
}
set first_stages [get_cells -quiet u_rst_*.stage1*]
if {![llength $first_stages]} {
  stop "no register of $top matches u_rst_*.stage1*"
}
set allowed {}
foreach cell $first_stages {
  set data [get_pins -quiet [get_full_name $cell]/D]
  if {![llength $data]} {
    stop "[get_full_name $cell] ([get_property $cell ref_name]) has no D pin"
  }
  dict set allowed [get_full_name $data] 1
}

# pins that a setup or recovery check ends at or starts from. a path that ends
# on any other pin stops where no enabled arc leads on.
proc timed_pins {cell} {
  set name [get_property $cell ref_name]
  if {![info exists ::timed($name)]} {
    set ::timed($name) {}
    foreach arc_set [[get_property $cell liberty_cell] timing_arc_sets] {
      set role [$arc_set role]
      if {[string match *setup* $role] || [string match *recovery* $role]} {
        lappend ::timed($name) [[$arc_set from] name] [[$arc_set to] name]
      }
    }
  }
  return $::timed($name)
}

# the timer leaves out the arcs from a flop's asynchronous clear and preset
# pins to its outputs unless asked, and a reset asserted through them would
# then seem to stop at the flop
set ::sta_preset_clear_arcs_enabled 1

set faults 0
set unsynchronized {}
foreach port $ports {
  set start [get_ports $port]

  set reached {}
  foreach path [find_timing_paths -from $start -unconstrained -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set reached [get_full_name $pin] $pin
  }

  set endpoints 0
  set synchronizers 0
  foreach name [lsort [dict keys $reached]] {
    set pin [dict get $reached $name]
    if {[$pin is_top_level_port]} {
      set kind "output port"
    } else {
      set cell [$pin instance]
      set kind [get_property $cell ref_name]
      if {[$pin port_name] ni [timed_pins $cell]} {
        puts "reset_paths: $port -> $name ($kind): stops, no arc leads on from it in this mode"
        continue
      }
    }
    incr endpoints
    if {[dict exists $allowed $name]} {
      incr synchronizers
      puts "reset_paths: $port -> $name ($kind): allowed"
    } else {
      incr faults
      puts "reset_paths: $port -> $name ($kind): not allowed"
    }
  }
  puts "reset_paths: $port reaches $endpoints endpoints, $synchronizers of them a synchronizer's first D pin"
  if {$synchronizers == 0} {
    lappend unsynchronized $port
  }
}

foreach port $unsynchronized {
  puts "reset_paths: $port reaches no reset synchronizer"
}
if {$faults || [llength $unsynchronized]} {
  puts "reset_paths: FAILED, $faults endpoints not allowed, [llength $unsynchronized] ports without a synchronizer"
  exit 1
}
puts "reset_paths: passed, [join $ports { and }] reach only the first register of their synchronizers"
