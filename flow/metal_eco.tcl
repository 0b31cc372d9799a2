source [file dirname [info script]]/setup.tcl
read_db $::env(FLOW_BASE)/7_final.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set report [open $build/metal_eco.rpt w]
proc note {text} {
  puts "metal_eco: $text"
  puts $::report $text
}
proc refuse {text} {
  note $text
  close $::report
  error "metal_eco: $text"
}

# plan
set plan [open $::env(FLOW_PLAN)]
set steps [split [read $plan] "\n"]
close $plan
set unlocked {}
set touched {}

global_route -start_incremental
foreach step $steps {
  if {$step eq "" || [string index $step 0] eq "#"} {
    continue
  }
  lassign $step action name pin net_name
  switch $action {
    create {
      if {[$block findNet $name] ne "NULL"} {
        refuse "net $name exists in the base"
      }
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
    }
    release - connect {
      set inst [$block findInst $name]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
      if {$iterm eq "NULL"} {
        refuse "no pin $name/$pin in the base"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        refuse "no net $net_name for $name/$pin"
      }
      # spares and their nets are dont_touch; the flag comes back after routing
      foreach object [list $inst $net] {
        if {[$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend unlocked $object
        }
      }
      if {$action eq "release"} {
        if {[$iterm getNet] ne $net} {
          refuse "$name/$pin is not on $net_name in the base, so the plan is for another netlist"
        }
        $iterm disconnect
      } else {
        $iterm connect $net
      }
    }
    touch {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        refuse "no net $name"
      }
      lappend touched $net
    }
    default {
      refuse "unknown plan step: $step"
    }
  }
}

# only the touched nets lose their wires; the routing session holds every
# other net as it is
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "[llength $touched] nets routed again: [join [lmap net $touched {$net getName}] {, }]"
global_route -end_incremental
foreach object $unlocked {
  $object setDoNotTouch 1
}
write_def $build/eco_edit.def
close $report
