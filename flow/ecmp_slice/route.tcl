set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../common/spares.tcl
set ::clock_tree_built 1
load_stage cts

set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal M2-M6 -clock M2-M6

# global route
global_route -verbose -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage groute

# repair on the global routes
global_route -start_incremental
repair_timing -setup -setup_margin 25
repair_hold 5
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt

estimate_parasitics -global_routing
report_stage repaired
check_spares groute
save_stage groute

# detailed route, M2 to M6 as the specification's top layer allows, M1 for pin access only
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/route_drc.rpt

# the kit has no antenna rules and no diode cell, so this only counts
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "stage route: $antennas antenna violations"

# filler and decap in every gap, supplies joined
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_spares route

save_stage routed
