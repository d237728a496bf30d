source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/reports.tcl
load_stage pdn

set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal M2-M6 -clock M2-M6

# first placement, then the chains by location
global_placement -timing_driven -density 0.4
scan_stitch 4 scan_in scan_out

# port buffers and electrical repair, which also gives scan_en its buffer tree
estimate_parasitics -placement
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port_buffer -net_name scan_en_buffered
repair_design
detailed_placement
check_placement

# spare groups at most 20 um apart, each within 19 um of every place of its rows, in the
# free places that the legalized cells leave
place_spares 20 19
check_placement

estimate_parasitics -placement
report_stage place
report_fanout_tree scan_en

# congestion from a global route
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt

check_spares place
save_stage place
puts "stage place: [format %.1f [sta::worst_slack -max]] ps"
