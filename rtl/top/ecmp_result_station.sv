module ecmp_result_station
  import ecmp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic slice_valid,
  input  logic [HopWidth-1:0] slice_data,

  output logic res_valid,
  output logic [HopWidth-1:0] res_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_data <= slice_data;
  end

endmodule
