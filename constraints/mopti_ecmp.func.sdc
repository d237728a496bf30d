create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# functional mode: scan off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mopti_ecmp.shared.sdc]

# with scan_en low no register takes scan_in and nothing reads scan_out, and
# the tester drives and samples them at 100 MHz, so they keep the shift cycle
set_multicycle_path 10 -setup -from $core_scan_in
# hold stays on the launching edge
set_multicycle_path 9 -hold -from $core_scan_in
# the same for the scan outputs
set_multicycle_path 10 -setup -to $core_scan_out
# hold stays on the launching edge
set_multicycle_path 9 -hold -to $core_scan_out
