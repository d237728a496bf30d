create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# functional mode: scan off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ecmp_slice.shared.sdc]

# scan ports
set_input_delay {*}$core -max 385 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 320 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min -110 [get_ports {scan_out[*]}]
