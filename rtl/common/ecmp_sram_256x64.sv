module ecmp_sram_256x64 (
  input  logic clk,
  input  logic test_enable,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // the macro draws its clock energy on every edge whatever its enable, so its clock
  // runs only in the cycles that read or write it
  logic macro_clk;

  ecmp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(macro_clk),
    .ce_in(enable)
  );

endmodule
