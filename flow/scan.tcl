source [file dirname [info script]]/setup.tcl
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# every register becomes its scan equivalent of the same drive and Vt, with the
# enable on scan_en; scan inputs are stitched after global placement
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan equivalent of [[$inst getMaster] getName]"
  }
  # the scan master has two more pins, so the register is made anew under its
  # own name
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped registers swapped"

# a level may keep registers out of scan by instance pattern (scan_exempt)
set left {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    set exempt 0
    foreach pattern [expr {[info exists scan_exempt] ? $scan_exempt : {}}] {
      set exempt [expr {$exempt || [string match $pattern [$inst getName]]}]
    }
    if {!$exempt} {
      lappend left [$inst getName]
    }
  }
}
if {[llength $left]} {
  error "registers without a scan equivalent: [lrange $left 0 9]"
}

save_stage 2_scan
