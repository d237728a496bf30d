create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

# shift mode: scan_en held high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] mopti_ecmp.shared.sdc]
