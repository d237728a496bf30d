set_thread_count $::env(MUTANT_THREADS)

foreach lib $::env(MUTANT_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(MUTANT_DONT_USE)

# registers pair by name with the source, so the netlist check can run register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs rst_n
read_rtl -top $::env(MUTANT_TOP) {*}$::env(MUTANT_SOURCES)
synthesize
write_netlist $::env(MUTANT_NETLIST)
