module ecmp_slice (clk,
    hdr_valid,
    res_valid);
 input clk;
 input hdr_valid;
 output res_valid;

 wire clknet_0_clk;
 wire bank0_gclk;
 wire clknet_macro0;
 wire bank1_gclk;
 wire bank0_enable;
 wire bank1_enable;
 wire _001_;

 BUFx12_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_L \u_bank0.u_gate.u_cell  (.ENA(bank0_enable),
    .GCLK(bank0_gclk),
    .SE(1'b0),
    .CLK(clknet_0_clk));
 BUFx4_ASAP7_75t_R clk_macro_0 (.A(bank0_gclk),
    .Y(clknet_macro0));
 fakeram_256x64 \u_bank0.u_macro  (.ce_in(bank0_enable),
    .clk(clknet_macro0));
 ICGx1_ASAP7_75t_L \u_bank1.u_gate.u_cell  (.ENA(bank1_enable),
    .GCLK(bank1_gclk),
    .SE(1'b0),
    .CLK(clknet_0_clk));
 fakeram7_256x32 \u_bank1.u_macro  (.ce_in(bank1_enable),
    .clk(bank1_gclk));
 DFFHQNx1_ASAP7_75t_R \enable_q$_DFF_P_  (.CLK(clknet_0_clk),
    .D(hdr_valid),
    .QN(_001_));
 INVx1_ASAP7_75t_R _002_ (.A(_001_),
    .Y(bank0_enable));
 BUFx2_ASAP7_75t_R _003_ (.A(bank0_enable),
    .Y(bank1_enable));
 BUFx2_ASAP7_75t_R output1 (.A(bank1_enable),
    .Y(res_valid));
endmodule
