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
# the fast corner on every input bit. The capture registers that fall short of
# hold, and the buffer memories, are moved from their tree buffers to branches
# of their own, tapped higher up the tree. The memories move because they hold
# for 50 ps, and a memory clocked after the registers that write it takes one
# or two buffers on every write-data bit. An ICG moves in place of the
# registers that it gates.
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

# the tree buffer that drives a buffer's input, or NULL at the root or at a gate
proc tree_parent {inst} {
  set driver [clock_driver [$inst findITerm A]]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::clock_buffer} {
    return NULL
  }
  $driver getInst
}

# distance between two leaf buffers, in microns
proc leaf_distance {a b} {
  set dbu [[ord::get_db_block] getDefUnits]
  expr {(abs([[$a getBBox] xMin] - [[$b getBBox] xMin]) + abs([[$a getBBox] yMin] - [[$b getBBox] yMin])) / double($dbu)}
}

# earliest and latest arrival at a corner, the fast one by default, each midway
# between early and late
proc arrival_range {pins {scene ff}} {
  set times {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "early clock: no arrival at [get_full_name $pin]"
    }
    lappend times [expr {($early + $late) / 2}]
  }
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# a buffer of the early branch amid the leaves, driving the net
proc early_buffer {leaves net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::early_master clkbuf_early_$::early_count]
  set x [expr {round([tcl::mathop::+ {*}[lmap leaf $leaves {[$leaf getBBox] xMin}]] / double([llength $leaves]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap leaf $leaves {[$leaf getBBox] yMin}]] / double([llength $leaves]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $net
  incr ::early_count
  return $inst
}

# Moves the sinks of one or more leaves to a branch of their own and returns
# the earliest and latest arrival at their pins. The tree's levels differ by 15
# to 60 ps, so a tap on the next level alone overshot by up to 60 ps, which
# costs setup, hold from these registers and the port skew at the slow corner.
# The branch is tried at each level from the leaf's parent up to one level past
# the first that meets the target, with one to five buffers in series, and the
# timer reads every choice. The climb passes through plain tree buffers only,
# so that no sink leaves a clock gate above it. Of the choices whose earliest
# pin lies at or above the floor at the slow corner, the one whose latest pin
# arrives by the target and nearest to it is kept, or else the one that misses
# it by the least.
proc move_early {leaves sinks pins target {floor ""}} {
  set leaf [lindex $leaves 0]
  set before [arrival_range $pins]
  if {[lindex $before 1] <= $target} {
    puts [format "early clock: %s stays, %.1f to %.1f ps" [lmap leaf $leaves {$leaf getName}] {*}$before]
    return $before
  }

  set block [ord::get_db_block]
  set net [odb::dbNet_create $block clknet_early_$::early_count]
  $net setSigType CLOCK
  set chain [list [early_buffer $leaves $net]]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }

  set choices {}
  set level [tree_parent $leaf]
  set past 0
  while {$level ne "NULL" && $past < 2} {
    set tap [[$level findITerm A] getNet]
    set chain [early_chain $leaves $chain 1 $tap]
    for {set stages 1} {$stages <= 5} {incr stages} {
      set chain [early_chain $leaves $chain $stages $tap]
      estimate_parasitics -placement
      set range [arrival_range $pins]
      set slow [expr {$floor eq "" ? 0 : [lindex [arrival_range $pins ss] 0]}]
      lappend choices [list $level $stages {*}$range $slow]
      if {$stages == 1 && [lindex $range 1] <= $target} {
        incr past
      }
      if {[lindex $range 1] > $target && ($floor eq "" || $slow >= $floor)} {
        break
      }
    }
    set level [tree_parent $level]
  }

  set allowed [lmap choice $choices {expr {$floor eq "" || [lindex $choice 4] >= $floor ? $choice : [continue]}}]
  if {![llength $allowed]} {
    set allowed [list [lindex [lsort -real -decreasing -index 4 $choices] 0]]
  }
  set met [lmap choice $allowed {expr {[lindex $choice 3] <= $target ? $choice : [continue]}}]
  if {[llength $met]} {
    set pick [lindex [lsort -real -decreasing -index 3 $met] 0]
  } else {
    set pick [lindex [lsort -real -index 3 $allowed] 0]
  }
  lassign $pick level stages
  set chain [early_chain $leaves $chain $stages [[$level findITerm A] getNet]]
  estimate_parasitics -placement
  set after [arrival_range $pins]
  puts [format "early clock: %d buffers beside %s take %d sinks of %s, %.1f to %.1f ps from %.1f to %.1f ps, %.1f ps at the slow corner, %d choices" \
    $stages [$level getName] [llength $sinks] [lmap leaf $leaves {$leaf getName}] {*}$after {*}$before \
    [lindex [arrival_range $pins ss] 0] [llength $choices]]
  return $after
}

# sets the branch to the number of buffers in series, the first of which drives
# the sinks and the last of which is fed from the tap
proc early_chain {leaves chain stages tap} {
  set block [ord::get_db_block]
  set top [lindex $chain end]
  if {[[$top findITerm A] getNet] ne "NULL"} {
    [$top findITerm A] disconnect
  }
  while {[llength $chain] < $stages} {
    set link [odb::dbNet_create $block clknet_early_$::early_count]
    $link setSigType CLOCK
    [$top findITerm A] connect $link
    set top [early_buffer $leaves $link]
    lappend chain $top
  }
  while {[llength $chain] > $stages} {
    set link [[$top findITerm Y] getNet]
    odb::dbInst_destroy $top
    set chain [lrange $chain 0 end-1]
    set top [lindex $chain end]
    [$top findITerm A] disconnect
    odb::dbNet_destroy $link
  }
  [$top findITerm A] connect $tap
  return $chain
}

# capture registers short of hold on the tree as built, with the port budgets
# that follow it. Registers that the ports reach through logic (res_ready) hold
# without help and stay, since every early register also makes its scan
# successor on the normal tree short of hold.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
layout_timer

set captures [get_fanout -from [get_ports $early_clock_ports] -endpoints_only -flat]
set registers {}
set held {}
foreach pin $captures {
  set cell [$pin instance]
  if {$cell eq "NULL" || [get_property $cell is_macro] || ![[[$block findInst [get_full_name $cell]] getMaster] isSequential]} {
    continue
  }
  if {[get_property $pin slack_min] < $hold_margin} {
    dict set registers [get_full_name $cell] $cell
  } else {
    dict set held [get_full_name $cell] 1
  }
}
foreach name [dict keys $registers] {
  dict unset held $name
}
puts "early clock: [dict size $held] capture registers hold without help"
# every buffer memory, also those that registers on the normal tree write
# (u_res_buf), since a memory on the tree holds its write data 50 ps past the
# edge and takes a buffer or two on every bit that a register writes
set memories {}
foreach inst [$block getInsts] {
  if {[string match $buffer_macro [[$inst getMaster] getName]]} {
    dict set memories [$inst getName] 1
  }
}

# the clock pins under each tree sink, by leaf, for registers and memories
set groups {}
set ends {}
foreach {kind names pin} [list register [dict keys $registers] CLK memory [dict keys $memories] clk] {
  foreach name $names {
    set sink [tree_sink [[$block findInst $name] findITerm $pin]]
    if {$sink eq "NULL"} {
      continue
    }
    set leaf [[clock_driver $sink] getInst]
    if {[tree_parent $leaf] eq "NULL"} {
      continue
    }
    # a clock gate's registers sit a gate and a subtree below its pin, so the
    # tree reaches the gate earlier than a register beside it, and each gate
    # takes a branch of its own, apart from the registers
    set class $kind
    if {$kind eq "register" && [regexp {^ICG} [[[$sink getInst] getMaster] getName]]} {
      set class gated
    }
    dict set groups $class $leaf $sink 1
    dict lappend ends $sink [get_pins "$name/$pin"]
  }
}

# targets at the fast corner, the registers' from the mean arrival and the
# memories' from the earliest register after the move, and the registers' floor
# at the slow corner from sign-off's bound on registers on port paths
set early_count 0
set target [expr {[mean_clock_arrival clk ff] - $early_clock_lead}]
set period [get_property [get_clocks clk] period]
set floor [expr {[mean_clock_arrival clk ss] - $early_skew_share * $period + $early_skew_margin}]
puts [format "early clock: registers from %.1f ps at the slow corner" $floor]
set earliest $target
foreach kind {gated register memory} {
  if {$kind eq "memory"} {
    set target [expr {$earliest - $early_memory_lead}]
  }
  puts [format "early clock: %s target %.1f ps at the fast corner" $kind $target]
  if {![dict exists $groups $kind]} {
    continue
  }
  # registers on leaves near each other share one branch, since the scan chain
  # runs from one to the next and a skew between their branches is a hold
  # check of its own
  set clusters {}
  dict for {leaf sinks} [dict get $groups $kind] {
    set home ""
    if {$kind eq "register"} {
      foreach cluster $clusters {
        foreach other $cluster {
          if {[leaf_distance $leaf $other] <= $early_share_distance} {
            set home $cluster
          }
        }
      }
    }
    if {$home eq ""} {
      lappend clusters [list $leaf]
    } else {
      set at [lsearch -exact $clusters $home]
      lset clusters $at [concat $home [list $leaf]]
    }
  }
  foreach leaves $clusters {
    set sinks [concat {*}[lmap leaf $leaves {dict keys [dict get $groups $kind $leaf]}]]
    set pins [concat {*}[lmap sink $sinks {dict get $ends $sink}]]
    set range [move_early $leaves $sinks $pins $target [expr {$kind ne "memory" ? $floor : ""}]]
    set earliest [expr {min($earliest, [lindex $range 0])}]
  }
}
estimate_parasitics -placement
set names [lmap inst [$block getInsts] {$inst getName}]
puts "early clock: [dict size $registers] capture registers, [dict size $memories] memories, [llength [lsearch -all -glob $names clkbuf_early_*]] buffers"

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
