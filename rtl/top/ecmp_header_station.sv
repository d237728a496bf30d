module ecmp_header_station
  import ecmp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic hdr_valid,
  input  logic [HeaderWidth-1:0] hdr_data,
  input  logic slot_grant,

  output logic station_valid,
  output logic [HeaderWidth-1:0] station_data,
  output logic station_grant
);

  logic gated_clk;

  ecmp_clock_gate u_gate (
    .clk(clk),
    .enable(hdr_valid),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_valid <= 1'b0;
      station_grant <= 1'b0;
    end else begin
      station_valid <= hdr_valid;
      station_grant <= slot_grant;
    end
  end

  always_ff @(posedge gated_clk) begin
    station_data <= hdr_data;
  end

endmodule
