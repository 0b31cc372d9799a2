# Macro clocks ahead of the registers. The memory views ask 50 ps of hold at
# every input, which registers next to a memory cannot give at the fast
# corner, so the macro clock gates are taken off their leaf nets and fed from
# a net near the root of the tree. The memories then clock a buffer delay or
# more before the registers that write them.

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer_master {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

# clock gates whose gated clock reaches a macro clock pin, through buffers
proc macro_clock_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver [driver_iterm $net]
        if {$driver eq ""} {
          break
        }
        set gate [$driver getInst]
        set cell [lindex [get_lib_cells -quiet */[[$gate getMaster] getName]] 0]
        if {$cell ne "" && [get_property $cell is_clock_gate]} {
          dict set gates [$gate getName] $gate
          break
        }
        if {![is_buffer_master [$gate getMaster]]} {
          break
        }
        set net [[lindex [lmap it [$gate getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}] 0] getNet]
      }
    }
  }
  dict values $gates
}

# nets from a clock gate's input up to the root of the tree, nearest first
proc nets_to_root {net} {
  set nets [list $net]
  while 1 {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![is_buffer_master [[$driver getInst] getMaster]]} {
      return $nets
    }
    set input [lindex [lmap it [[$driver getInst] getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}] 0]
    set net [$input getNet]
    lappend nets $net
  }
}

# The tap is the tree's net at the given level, counted from the clock port's
# net (0) down. Gates that share a branch below the tap share one buffer, which
# stands beside the tap's driver, so the long wire to the gates hangs on that
# buffer and not on the tree.
proc advance_macro_clocks {level buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set gates [macro_clock_gates $block]
  if {![llength $gates]} {
    error "macro clocks: no clock gate drives a macro clock pin"
  }
  set groups {}
  foreach gate $gates {
    set nets [nets_to_root [[$gate findITerm CLK] getNet]]
    if {[llength $nets] < $level + 3} {
      error "macro clocks: [$gate getName] is too near the root for level $level"
    }
    set tap [lindex $nets end-$level]
    set branch [lindex $nets end-[expr {$level + 2}]]
    set root [[driver_iterm [lindex $nets end-[expr {$level + 1}]]] getInst]
    dict lappend groups [list [$tap getName] [$branch getName] [$root getName]] $gate
  }
  dict for {key members} $groups {
    lassign $key tap_name - root_name
    set tap [$block findNet $tap_name]
    set location [[$block findInst $root_name] getLocation]
    set pins {}
    foreach gate $members {
      set clock_iterm [$gate findITerm CLK]
      $clock_iterm disconnect
      $clock_iterm connect $tap
      lappend pins [get_full_name [get_pins [$gate getName]/CLK]]
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
      -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
      -buffer_name macro_clkbuf -net_name macro_clk
  }
  puts "macro clocks: [llength $gates] clock gates on [dict size $groups] buffers from tree level $level"
}
