set build $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)
read_db $build/$stage.odb

write_verilog $build/$stage.v

# the copy for the equivalence check leaves out the ports that the RTL lacks
# (the scan outputs, which the RTL ties low) and the cells that have no logic.
# the registers that drove those ports stay, with their outputs open.
if {[info exists ::env(FLOW_NETLIST_COPY)]} {
  set block [ord::get_db_block]
  foreach pattern $::env(FLOW_NETLIST_DROP) {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
      }
    }
  }

  set physical 0
  foreach inst [$block getInsts] {
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [[$inst getMaster] getType]]} {
      odb::dbInst_destroy $inst
      incr physical
    }
  }
  puts "netlist: $physical cells without logic left out of the copy"

  file mkdir [file dirname $::env(FLOW_NETLIST_COPY)]
  write_verilog $::env(FLOW_NETLIST_COPY)
}
