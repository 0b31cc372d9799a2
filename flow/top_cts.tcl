source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/ties.tcl
read_db $build/4_place.odb
read_sdc $::env(FLOW_SDC)
layout_timer
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

buffer_ports -inputs
buffer_ports -outputs

# repair must not move a reset synchronizer's first register or its bypass
# onto the port, past the port's buffer
set_dont_touch [get_nets {rst_n cfg_rst_n}]
set_wire_rc -clock -layer $clock_wire_layer

# the tile views carry their own tree's delay as max_clock_tree_path on clk,
# and the builder balances each tile's clk pin against it, so the pin is
# reached early by that delay and the tiles' registers are clocked with the
# top's. -no_insertion_delay must never be given here.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew $clock_max_skew

# early branch for the link's capture registers
#
# The link inputs keep a minimum input delay of 0 at the mean clock arrival,
# so a capture register on the balanced tree needs about 13 ps of hold delay at
# the fast corner on every input bit. Each capture register, and each memory
# that these registers write, is moved from its tree buffer to a buffer of its
# own on the net one level further up. The memories move too because they hold
# for 50 ps and would otherwise take the buffers that the ports no longer need.
# An ICG moves in place of the registers that it gates.
set block [ord::get_db_block]
set early_master [[ord::get_db] findMaster $clock_buffer]

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return $candidate
    }
  }
  return NULL
}

proc is_gate {iterm} {
  expr {$iterm ne "NULL" && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]}
}

# the pin that takes the tree's clock for a register or memory: the clock pin
# of the ICG above it, or else its own
proc tree_sink {iterm} {
  set probe $iterm
  while 1 {
    set driver [clock_driver $probe]
    if {$driver eq "NULL"} {
      return $iterm
    }
    if {[is_gate $driver]} {
      return [[$driver getInst] findITerm CLK]
    }
    set probe [[$driver getInst] findITerm A]
    if {$probe eq "NULL"} {
      return $iterm
    }
  }
}

set captures [get_fanout -from [get_ports $early_clock_ports] -endpoints_only -flat]
set registers {}
foreach pin $captures {
  set cell [$pin instance]
  if {$cell ne "NULL" && ![get_property $cell is_macro] && [[[$block findInst [get_full_name $cell]] getMaster] isSequential]} {
    dict set registers [get_full_name $cell] $cell
  }
}
set outputs [lmap cell [dict values $registers] {get_pins -of_objects $cell -filter "direction == output"}]
set memories {}
foreach pin [get_fanout -from [concat {*}$outputs] -endpoints_only -flat] {
  set cell [$pin instance]
  if {$cell ne "NULL" && [string match $buffer_macro [get_property $cell ref_name]]} {
    dict set memories [get_full_name $cell] 1
  }
}

set groups {}
foreach {names pin} [list [dict keys $registers] CLK [dict keys $memories] clk] {
  foreach name $names {
    set sink [tree_sink [[$block findInst $name] findITerm $pin]]
    if {$sink eq "NULL"} {
      continue
    }
    set leaf [clock_driver $sink]
    set parent [clock_driver [[$leaf getInst] findITerm A]]
    if {$parent eq "NULL"} {
      continue
    }
    dict set groups [$leaf getInst] $sink 1
  }
}

set count 0
dict for {leaf sinks} $groups {
  set parent [[clock_driver [$leaf findITerm A]] getInst]
  set source [[$parent findITerm A] getNet]
  set inst [odb::dbInst_create $block $early_master clkbuf_early_$count]
  set net [odb::dbNet_create $block clknet_early_$count]
  $net setSigType CLOCK
  $inst setLocation [[$leaf getBBox] xMin] [[$leaf getBBox] yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  foreach sink [dict keys $sinks] {
    $sink disconnect
    $sink connect $net
  }
  puts "early clock: [$inst getName] beside [$parent getName] takes [dict size $sinks] sinks of [$leaf getName]"
  incr count
}
puts "early clock: [dict size $registers] capture registers, [dict size $memories] memories, $count buffers"

# spare registers could not be held while the tree took them as sinks; from
# here on no repair may size or swap them
set_dont_touch [get_cells spare_g*_dff_*]

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
layout_timer
estimate_parasitics -placement

repair_design
repair_timing -setup -hold -hold_margin $hold_margin
merge_ties $tie_reach $tie_fanout
detailed_placement
check_placement -verbose
set names [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
puts "hold buffers: [llength [lsearch -all -glob $names hold*]]"

save_stage 5_cts

# timing after the tree, at each corner
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $build/cts_timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
