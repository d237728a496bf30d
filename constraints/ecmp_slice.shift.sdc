create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# shift mode: scan_en held high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ecmp_slice.shared.sdc]

# scan ports, wired to the top's scan ports
set_input_delay {*}$core -max 4525 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min -75 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 4675 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min -75 [get_ports {scan_out[*]}]
