set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(hdr_valid)" {1e+08 0.25}
set "::so::activity(res_valid)" {1e+08 0.25}
set "::so::activity(clkbuf_0_clk.A)" {2e+09 0.5}
set "::so::activity(clkbuf_0_clk.Y)" {2e+09 0.5}
set "::so::activity(u_bank0.u_gate.u_cell.CLK)" {2e+09 0.5}
set "::so::activity(u_bank0.u_gate.u_cell.ENA)" {1e+08 0.25}
set "::so::activity(u_bank0.u_gate.u_cell.GCLK)" {5e+08 0.125}
set "::so::activity(u_bank0.u_gate.u_cell.SE)" {0 0}
set "::so::activity(u_bank1.u_gate.u_cell.CLK)" {2e+09 0.5}
set "::so::activity(u_bank1.u_gate.u_cell.ENA)" {1e+08 0.25}
set "::so::activity(u_bank1.u_gate.u_cell.GCLK)" {5e+08 0.125}
set "::so::activity(u_bank1.u_gate.u_cell.SE)" {0 0}
set "::so::activity(clk_macro_0.A)" {5e+08 0.125}
set "::so::activity(clk_macro_0.Y)" {5e+08 0.125}
set "::so::activity(u_bank0.u_macro.ce_in)" {1e+08 0.25}
set "::so::activity(u_bank0.u_macro.clk)" {5e+08 0.125}
set "::so::activity(u_bank1.u_macro.ce_in)" {1e+08 0.25}
set "::so::activity(u_bank1.u_macro.clk)" {5e+08 0.125}
set "::so::activity(enable_q\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(enable_q\$_DFF_P_.D)" {1e+08 0.25}
set "::so::activity(enable_q\$_DFF_P_.QN)" {1e+08 0.75}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
