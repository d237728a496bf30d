# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they carry 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# boundary budgets
# every partner is a top register beside the pin, and the hold padding
# belongs to the slice, hence the negative minimum delays
set boundary_inputs [get_ports {rst_n hdr_valid hdr_data[*] slot_grant wr_valid wr_abort wr_table[*] wr_addr[*] wr_data[*]}]
set boundary_outputs [get_ports {res_valid res_data[*] wr_ack wr_applied}]

set_input_delay {*}$core -max 385 $boundary_inputs
set_input_delay {*}$core -min 0 $boundary_inputs
# at the slow corner the top clocks the stations and the update engine later against the
# slice's registers than at the fast one, so there the hold budgets are 40 ps earlier. a
# session with several corners, as in layout, takes the fast corner's, which sets the padding
set slow [expr {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "slow" ? 40 : 0}]

set_output_delay {*}$core -max 320 $boundary_outputs
set_output_delay {*}$core -min [expr {-110 - $slow}] $boundary_outputs

# the result stations sit beside the pins and are clocked late, so the results get a shorter
# top wire and an earlier hold budget than the answers
set_output_delay {*}$core -max 170 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min [expr {-130 - $slow}] [get_ports {res_valid res_data[*]}]

# the answers go to the update engine in the spine, not to a register beside the pin
set_output_delay {*}$core -max 400 [get_ports {wr_ack wr_applied}]
