set corners {ss ff}
source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../common/blocks.tcl
set ::clock_tree_built 1
load_stage cts

set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal M2-M7 -clock M2-M7

# estimates by the extraction rules, as in the tree's stage
set_extraction_rules_file $platform/rcx_patterns.rules

# global route
global_route -verbose -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage groute

# repair on the global routes
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_hold 2
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt

estimate_parasitics -global_routing
report_stage repaired
save_stage groute

# detailed route only from a timing close to met. a global route with overflow has stopped
# with an error already
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup < -10 || $hold < -5} {
  error [format "route: setup %.1f ps and hold %.1f ps on the global routes, too far for a detailed route" $setup $hold]
}

# M2 to M7 as the specification's top layer allows, M1 for pin access only. over a slice, whose
# abstract blocks M1 to M6, that leaves M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt

# the kit has no antenna rules and no diode cell, so this only counts
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "stage route: $antennas antenna violations"

# filler and decap in the strips and the spine, the only rows, supplies joined
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# saved ahead of extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells {TAPCELL_* DECAP* FILLER*} $build/final.v

# extracted timing, the same parasitics read for each corner
extract_parasitics
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
report_stage final
report_clock_tree final
set views {}
foreach corner $corners {
  dict set views $corner $::env(SLICE_VIEW_DIR)/ecmp_slice_$corner.lib
}
report_block_boundaries final ecmp_slice $views clk
puts "stage final: [format %.1f [sta::worst_slack -max]] ps"

# the shift mode on the same parasitics
read_sdc $::env(SHIFT_SDC_FILE)
report_stage final_shift
