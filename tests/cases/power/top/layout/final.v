module mopti_ecmp (clk,
    ring_clk,
    hdr_valid,
    res_valid);
 input clk;
 input ring_clk;
 input hdr_valid;
 output [7:0] res_valid;

 wire clk_slices;
 wire clknet_0_ring_clk;
 wire station_gclk;
 wire _001_;

 BUFx12_ASAP7_75t_L clk_balance_spine_0 (.A(clk),
    .Y(clk_slices));
 BUFx4_ASAP7_75t_R clkbuf_0_ring_clk (.A(ring_clk),
    .Y(clknet_0_ring_clk));
 ICGx1_ASAP7_75t_L \u_header_station0.u_gate.u_cell  (.ENA(_001_),
    .GCLK(station_gclk),
    .SE(1'b0),
    .CLK(clk_slices));
 DFFHQNx1_ASAP7_75t_R \ring_q$_DFF_P_  (.CLK(clknet_0_ring_clk),
    .D(hdr_valid),
    .QN(_001_));
 ecmp_slice u_slice0 (.clk(station_gclk),
    .hdr_valid(hdr_valid),
    .res_valid(res_valid[0]));
 ecmp_slice u_slice1 (.clk(station_gclk),
    .hdr_valid(hdr_valid),
    .res_valid(res_valid[1]));
 ecmp_slice u_slice2 (.clk(station_gclk),
    .hdr_valid(hdr_valid),
    .res_valid(res_valid[2]));
 ecmp_slice u_slice3 (.clk(station_gclk),
    .hdr_valid(hdr_valid),
    .res_valid(res_valid[3]));
 ecmp_slice u_slice4 (.clk(station_gclk),
    .hdr_valid(hdr_valid),
    .res_valid(res_valid[4]));
 ecmp_slice u_slice5 (.clk(station_gclk),
    .hdr_valid(hdr_valid),
    .res_valid(res_valid[5]));
 ecmp_slice u_slice6 (.clk(station_gclk),
    .hdr_valid(hdr_valid),
    .res_valid(res_valid[6]));
 ecmp_slice u_slice7 (.clk(station_gclk),
    .hdr_valid(hdr_valid),
    .res_valid(res_valid[7]));
endmodule
