# gatesyn script, run by tools/flow.mk: gatesyn tools/synth.tcl
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# cell libraries at SS, LVT first so that it gives the registers and clock
# buffers, then the macros, whose Liberty is in ns and must not set the units
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)

# registers stay as written, so that sign-off's register check and the
# equivalence check pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes {}
foreach block $::env(SYNTH_BLACKBOX) {
  lappend blackboxes -blackbox $block
}
set_reset_inputs $::env(SYNTH_RESETS)
read_rtl -top $top -include rtl {*}$blackboxes {*}$::env(SYNTH_RTL)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# a speed grade may ask for another goal and effort; release 1.0 takes the defaults
set build_options {}
foreach {variable option} {SYNTH_GOAL -goal SYNTH_EFFORT -effort} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend build_options $option $::env($variable)
  }
}
synthesize {*}$build_options -stages $out/stages -removed $out/removed.txt

report_results
report_cell_usage
write_register_record $out/registers.tsv
write_netlist $out/$top.v
