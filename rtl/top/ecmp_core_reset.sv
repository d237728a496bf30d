module ecmp_core_reset
  import ecmp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic [Pipelines-1:0] slice_rst_n,
  output logic [Pipelines-1:0] station_rst_n,
  output logic engine_rst_n,
  output logic core_ready
);

  logic synced_n;
  logic spine_n;
  logic center_n;

  ecmp_reset_sync u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_sync(synced_n)
  );

  // every slice takes its rst_n through one more register of its own, so
  // the stations, the engine and core_ready are one stage later than the
  // slice ports and all core registers leave reset on the same edge
  always_ff @(posedge clk) begin
    spine_n <= synced_n;
    slice_rst_n <= {Pipelines{spine_n}};
    center_n <= spine_n;
    station_rst_n <= slice_rst_n;
    engine_rst_n <= center_n;
    core_ready <= center_n;
  end

endmodule
