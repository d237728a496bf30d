# the fast corner alone, as sign-off times it: with both corners loaded the port budgets
# count from another reference register, which read up to 3.4 ps more hold than sign-off
set corners {fast}
source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../common/eco.tcl
source [file dirname [info script]]/../common/spares.tcl
set ::clock_tree_built 1
load_stage routed

set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal M2-M6 -clock M2-M6

# the routed hold misses, on sign-off's parasitics of the routed layout
eco_hold 1.5 {M2 M6} $::env(ECO_SPEF)
check_spares eco

filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_spares final

# saved ahead of extraction, which drops the router's patches
save_stage final

# extracted timing, the same parasitics read for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spefs $build/final.spef
report_stage final
report_clock_tree final
puts "stage final: [format %.1f [sta::worst_slack -max]] ps"
