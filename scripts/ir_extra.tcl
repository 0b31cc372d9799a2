# static drop of the extra macro current alone, on the routed grid of one level
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(IR_OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_list [open $::env(IR_MACROS)]
foreach line [split [string trim [read $macro_list]] "\n"] {
  read_lef [lindex $line 1]
}
close $macro_list
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$tech getDbUnitsPerMicron]

# sheet and cut resistances of the kit. the kit states wire resistance per um
# at the layer's minimum width and via resistance per cut, both in kohm; a
# layer that it leaves out takes the value of the nearest one below
set stated {}
set stream [open $platform/setRC.tcl]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> kind name kohms]} {
    dict set stated $name $kohms
  }
}
close $stream
set last [dict create ROUTING "" CUT ""]
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type ni {ROUTING CUT}} {
    continue
  }
  set name [$layer getName]
  if {[dict exists $stated $name]} {
    set ohms [expr {[dict get $stated $name] * 1000.0}]
    if {$type eq "ROUTING"} {
      set ohms [expr {$ohms * [$layer getWidth] / double($microns)}]
    }
    dict set last $type $ohms
  } elseif {[dict get $last $type] ne ""} {
    set ohms [dict get $last $type]
  } else {
    continue
  }
  $layer setResistance $ohms
  puts [format "ir_extra: %s %.4g ohm%s" $name $ohms [expr {$type eq "ROUTING" ? " per square" : " per cut"}]]
}

# supplies, extra power by instance and feed points
set names {}
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] $inst
}
set nets {}
set sources {}
set total 0.0
set stream [open $::env(IR_LOAD)]
foreach line [split [read $stream] "\n"] {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    supply {
      lassign $fields - net volts
      set_pdnsim_net_voltage -net $net -voltage $volts
      lappend nets $net
    }
    power {
      lassign $fields - name watts
      if {![dict exists $names $name]} {
        puts "ir_extra: no instance $name in $::env(IR_DEF)"
        exit 1
      }
      set_pdnsim_inst_power -inst [[dict get $names $name] getName] -power $watts
      set total [expr {$total + $watts}]
    }
    source {
      lassign $fields - net layer x y
      dict lappend sources $net [list $layer $x $y]
    }
    "" {}
    default {
      puts "ir_extra: cannot read the line '$line' of $::env(IR_LOAD)"
      exit 1
    }
  }
}
close $stream
puts [format "ir_extra: %.4f mW of extra power" [expr {$total * 1e3}]]

# analyze_power_grid feeds a net at its pins, so a net with feed points keeps its
# pin shapes as plain wires and gets one new pin of a square the strap's width
# at each point
foreach net $nets {
  if {![dict exists $sources $net]} {
    continue
  }
  set db_net [$block findNet $net]
  set wires [$db_net getSWires]
  set pin_wire [odb::dbSWire_create $db_net ROUTED]
  foreach term [$db_net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $pin_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set term [lindex [$db_net getBTerms] 0]
  if {$term eq ""} {
    set term [odb::dbBTerm_create $db_net ${net}_feed]
  }
  set pin [odb::dbBPin_create $term]
  set count 0
  foreach point [dict get $sources $net] {
    lassign $point layer_name x y
    set x [expr {round($x * $microns)}]
    set y [expr {round($y * $microns)}]
    set strap ""
    foreach wire $wires {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set strap $box
          break
        }
      }
      if {$strap ne ""} {
        break
      }
    }
    if {$strap eq ""} {
      puts "ir_extra: no $net wire on $layer_name under the feed point [expr {$x / double($microns)}] [expr {$y / double($microns)}]"
      exit 1
    }
    if {[$strap getDY] > [$strap getDX]} {
      set half [expr {[$strap getDX] / 2}]
      odb::dbBox_create $pin [$strap getTechLayer] [$strap xMin] [expr {$y - $half}] [$strap xMax] [expr {$y + $half}]
    } else {
      set half [expr {[$strap getDY] / 2}]
      odb::dbBox_create $pin [$strap getTechLayer] [expr {$x - $half}] [$strap yMin] [expr {$x + $half}] [$strap yMax]
    }
    incr count
  }
  $pin setPlacementStatus FIRM
  puts "ir_extra: $net fed at $count points"
}

foreach net $nets {
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv -enable_em -em_outfile $out/$net.current.csv
}
