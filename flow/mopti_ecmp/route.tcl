set corners {ss ff}
source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../common/blocks.tcl
set ::clock_tree_built 1
load_stage cts

set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal M2-M7 -clock M6-M7

# estimates by the extraction rules, as in the tree's stage
follow_extraction_rules $platform/rcx_patterns.rules

# global route
global_route -verbose -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage groute

# repair on the global routes. the header and grant inputs are left to the hold ECO, which pads
# them on sign-off's parasitics of the routed layout
set header_inputs [get_ports {hdr*_valid hdr*_data[*] slot*_grant}]
set_false_path -hold -from $header_inputs
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_hold 2
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt

estimate_parasitics -global_routing
report_stage repaired
check_spares groute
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
check_spares route

save_stage routed
