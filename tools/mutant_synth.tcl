# gatesyn script, run by tools/mutant_equiv.mk: one module of a mutated copy,
# with the macros' simulation models built from registers
set top $::env(MUTANT_TOP)
set out $::env(MUTANT_NETLIST)

set_thread_count $::env(MUTANT_THREADS)
read_liberty {*}$::env(MUTANT_CELL_LIBS)
set_memory_limit 16384
set_register_policy keep
set_design_rules -same_polarity

read_rtl -top $top -include rtl {*}$::env(MUTANT_RTL)
link_design $top
synthesize
write_netlist $out
