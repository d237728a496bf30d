set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

# libraries: the first sets the units, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

read_lef -tech $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef]
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# registers pair by name with the RTL and store its polarity, also constant and equal ones
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs $::env(SYNTH_RESET)
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates stay, also those that are always open
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# SYNTH_LIKE names the choices of an earlier run (report_choices), whose operators a changed
# text is built like, so that its netlist can be proved against the earlier one's layout
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  if {![file exists $::env(SYNTH_LIKE)]} {
    error "synthesis: no choices file $::env(SYNTH_LIKE)"
  }
  set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort high {*}$like
report_choices > $reports/synth_choices.txt

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 10 > $reports/synth_paths.txt
report_wns > $reports/synth_wns.txt
report_estimate > $reports/synth_estimate.txt
write_register_record $reports/synth_registers.tsv
write_netlist $::env(SYNTH_NETLIST)
