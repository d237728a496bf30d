# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# headers, grants and results
set_input_delay {*}$core -max 400 [get_ports {hdr*_valid hdr*_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {hdr*_valid hdr*_data[*]}]
set_input_delay {*}$core -max 450 [get_ports {slot*_grant}]
set_input_delay {*}$core -min 0 [get_ports {slot*_grant}]
set_output_delay {*}$core -max 500 [get_ports {res*_valid res*_data[*] core_ready}]
set_output_delay {*}$core -min 0 [get_ports {res*_valid res*_data[*] core_ready}]

# register ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_first ring_out_data[*] ring_ready}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_first ring_out_data[*] ring_ready}]

# scan ports
# chain 41 is the ring node's, the others run on clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 41} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]

set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[41]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[41]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[41]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[41]}]

# resets
# rst_n reaches only the clear pins of two-flop synchronizers, the core's on
# clk and the ring node's on ring_clk, which remove metastability on release,
# so it is bounded and has no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# no hold relation between the raw reset and either clock
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise, into the ring node's synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
# no hold relation between the raw reset and ring_clk
set_false_path -hold -from [get_ports ring_rst_n]

# ring to core
set request_sync [get_pins {u_update_engine.u_request_sync.first*/D u_update_engine.u_abort_sync.first*/D}]
set held_command [get_pins {u_update_engine.held_table*/D u_update_engine.held_address*/D u_update_engine.held_data*/D}]

# write_request and write_abort are single-bit levels, each into a two-flop
# synchronizer, and one core cycle bounds their delay
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync
# a first stage has no hold relation to the launching clock
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync
# the command is loaded only by an accepted START and held while busy is set,
# and the engine loads it two or more clk edges after the first stage takes
# write_request, which rose on or after the command's ring_clk edge
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $held_command
# held data changes only while the engine does not sample it
set_false_path -hold -from [get_clocks ring_clk] -to $held_command

# core to ring
set level_sync [get_pins {u_ring_node.u_ack_sync.first*/D u_ring_node.u_busy_sync.first*/D u_ring_node.u_ready_sync.first*/D u_ring_node.g_pending*u_sync.first*/D}]
set held_applied [get_pins {u_ring_node.applied*/D}]

# ack, busy, core_ready and the pending bits are single-bit levels into
# two-flop synchronizers, bounded by one core cycle
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $level_sync
# a first stage has no hold relation to the launching clock
set_false_path -hold -from [get_clocks clk] -to $level_sync
# the engine changes the applied mask only on capturing a write and while
# busy, never in reset. the node copies it when its own busy falls, which
# needs the synchronized ack and busy low with no core reset seen since the
# request fell, so the engine has been idle for two ring_clk edges and
# captures nothing until the next START
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $held_applied
# held data changes only while the node does not sample it
set_false_path -hold -from [get_clocks clk] -to $held_applied
