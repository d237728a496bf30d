# the fast corner alone, as the base's final stage reports it, since with both corners loaded
# the port budgets count from another reference register
set corners {fast}
source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../common/eco.tcl
set ::clock_tree_built 1

# the database of the spliced DEF, which the views and the netlist are taken from
read_def $build/final.def
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
check_placement
write_db $build/final.odb

# extracted timing, the same parasitics read for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spefs $build/final.spef
report_stage final
report_clock_tree final
puts "stage final: [format %.1f [sta::worst_slack -max]] ps"
