# the fast corner alone, as sign-off times it: with both corners loaded the port budgets
# count from another reference register, which read up to 3.4 ps more hold than sign-off
set corners {ff}
source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../common/blocks.tcl
source [file dirname [info script]]/../common/eco.tcl
source [file dirname [info script]]/pad.tcl
set ::clock_tree_built 1
load_stage routed

set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal M2-M7 -clock M6-M7

# the header and grant inputs' padding and the routed hold misses, on sign-off's own parasitics
# of the routed layout. padded on the route stage's estimates, which gave the clock 6% less
# delay at FF than sign-off's extraction, 1,290 inputs missed hold in sign-off by up to 3.1 ps,
# and an ECO on this session's own extraction did not see them. the padding's second call
# mends what the first left short
eco_hold 1 {M2 M7} $::env(ECO_SPEF) {
  pad_header_inputs 1 0
  pad_header_inputs 1 0
  pad_slice_scan_inputs 5
} 1
check_spares eco
save_stage padded
