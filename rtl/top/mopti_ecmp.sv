module mopti_ecmp
  import ecmp_pkg::*;
#(
  parameter logic [7:0] NODE_ADDRESS = 8'h10
) (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic core_ready,
  output logic ring_ready,

  // headers
  input  logic hdr0_valid,
  input  logic hdr1_valid,
  input  logic hdr2_valid,
  input  logic hdr3_valid,
  input  logic hdr4_valid,
  input  logic hdr5_valid,
  input  logic hdr6_valid,
  input  logic hdr7_valid,
  input  logic [HeaderWidth-1:0] hdr0_data,
  input  logic [HeaderWidth-1:0] hdr1_data,
  input  logic [HeaderWidth-1:0] hdr2_data,
  input  logic [HeaderWidth-1:0] hdr3_data,
  input  logic [HeaderWidth-1:0] hdr4_data,
  input  logic [HeaderWidth-1:0] hdr5_data,
  input  logic [HeaderWidth-1:0] hdr6_data,
  input  logic [HeaderWidth-1:0] hdr7_data,

  // write slots
  input  logic slot0_grant,
  input  logic slot1_grant,
  input  logic slot2_grant,
  input  logic slot3_grant,
  input  logic slot4_grant,
  input  logic slot5_grant,
  input  logic slot6_grant,
  input  logic slot7_grant,

  // results
  output logic res0_valid,
  output logic res1_valid,
  output logic res2_valid,
  output logic res3_valid,
  output logic res4_valid,
  output logic res5_valid,
  output logic res6_valid,
  output logic res7_valid,
  output logic [HopWidth-1:0] res0_data,
  output logic [HopWidth-1:0] res1_data,
  output logic [HopWidth-1:0] res2_data,
  output logic [HopWidth-1:0] res3_data,
  output logic [HopWidth-1:0] res4_data,
  output logic [HopWidth-1:0] res5_data,
  output logic [HopWidth-1:0] res6_data,
  output logic [HopWidth-1:0] res7_data,

  // register ring
  input  logic ring_in_valid,
  input  logic ring_in_first,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic ring_out_first,
  output logic [15:0] ring_out_data,

  // scan
  input  logic scan_en,
  input  logic [ScanChains-1:0] scan_in,
  output logic [ScanChains-1:0] scan_out
);

  localparam int FirstOwnChain = Pipelines * SliceScanChains;

  logic [Pipelines-1:0] slice_rst_n;
  logic [Pipelines-1:0] station_rst_n;
  logic engine_rst_n;

  logic [Pipelines-1:0] station_valid;
  logic [Pipelines-1:0][HeaderWidth-1:0] station_data;
  logic [Pipelines-1:0] station_grant;
  logic [Pipelines-1:0] slice_valid;
  logic [Pipelines-1:0][HopWidth-1:0] slice_data;

  logic write_request;
  logic write_abort;
  logic [TableCodeWidth-1:0] command_table;
  logic [WriteAddressWidth-1:0] command_address;
  logic [WriteDataWidth-1:0] command_data;
  logic engine_ack;
  logic engine_busy;
  logic [Pipelines-1:0] engine_pending;
  logic [Pipelines-1:0] engine_applied;

  logic [Pipelines-1:0] wr_valid;
  logic [Pipelines-1:0][TableCodeWidth-1:0] wr_table;
  logic [Pipelines-1:0][WriteAddressWidth-1:0] wr_addr;
  logic [Pipelines-1:0][WriteDataWidth-1:0] wr_data;
  logic [Pipelines-1:0] wr_abort;
  logic [Pipelines-1:0] wr_ack;
  logic [Pipelines-1:0] wr_applied;

  // core reset fan-out
  ecmp_core_reset u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .slice_rst_n(slice_rst_n),
    .station_rst_n(station_rst_n),
    .engine_rst_n(engine_rst_n),
    .core_ready(core_ready)
  );

  // header stations
  ecmp_header_station u_header_station0 (
    .clk(clk),
    .rst_n(station_rst_n[0]),
    .scan_en(scan_en),
    .hdr_valid(hdr0_valid),
    .hdr_data(hdr0_data),
    .slot_grant(slot0_grant),
    .station_valid(station_valid[0]),
    .station_data(station_data[0]),
    .station_grant(station_grant[0])
  );

  ecmp_header_station u_header_station1 (
    .clk(clk),
    .rst_n(station_rst_n[1]),
    .scan_en(scan_en),
    .hdr_valid(hdr1_valid),
    .hdr_data(hdr1_data),
    .slot_grant(slot1_grant),
    .station_valid(station_valid[1]),
    .station_data(station_data[1]),
    .station_grant(station_grant[1])
  );

  ecmp_header_station u_header_station2 (
    .clk(clk),
    .rst_n(station_rst_n[2]),
    .scan_en(scan_en),
    .hdr_valid(hdr2_valid),
    .hdr_data(hdr2_data),
    .slot_grant(slot2_grant),
    .station_valid(station_valid[2]),
    .station_data(station_data[2]),
    .station_grant(station_grant[2])
  );

  ecmp_header_station u_header_station3 (
    .clk(clk),
    .rst_n(station_rst_n[3]),
    .scan_en(scan_en),
    .hdr_valid(hdr3_valid),
    .hdr_data(hdr3_data),
    .slot_grant(slot3_grant),
    .station_valid(station_valid[3]),
    .station_data(station_data[3]),
    .station_grant(station_grant[3])
  );

  ecmp_header_station u_header_station4 (
    .clk(clk),
    .rst_n(station_rst_n[4]),
    .scan_en(scan_en),
    .hdr_valid(hdr4_valid),
    .hdr_data(hdr4_data),
    .slot_grant(slot4_grant),
    .station_valid(station_valid[4]),
    .station_data(station_data[4]),
    .station_grant(station_grant[4])
  );

  ecmp_header_station u_header_station5 (
    .clk(clk),
    .rst_n(station_rst_n[5]),
    .scan_en(scan_en),
    .hdr_valid(hdr5_valid),
    .hdr_data(hdr5_data),
    .slot_grant(slot5_grant),
    .station_valid(station_valid[5]),
    .station_data(station_data[5]),
    .station_grant(station_grant[5])
  );

  ecmp_header_station u_header_station6 (
    .clk(clk),
    .rst_n(station_rst_n[6]),
    .scan_en(scan_en),
    .hdr_valid(hdr6_valid),
    .hdr_data(hdr6_data),
    .slot_grant(slot6_grant),
    .station_valid(station_valid[6]),
    .station_data(station_data[6]),
    .station_grant(station_grant[6])
  );

  ecmp_header_station u_header_station7 (
    .clk(clk),
    .rst_n(station_rst_n[7]),
    .scan_en(scan_en),
    .hdr_valid(hdr7_valid),
    .hdr_data(hdr7_data),
    .slot_grant(slot7_grant),
    .station_valid(station_valid[7]),
    .station_data(station_data[7]),
    .station_grant(station_grant[7])
  );

  // slices
  ecmp_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .hdr_valid(station_valid[0]),
    .hdr_data(station_data[0]),
    .slot_grant(station_grant[0]),
    .res_valid(slice_valid[0]),
    .res_data(slice_data[0]),
    .wr_valid(wr_valid[0]),
    .wr_table(wr_table[0]),
    .wr_addr(wr_addr[0]),
    .wr_data(wr_data[0]),
    .wr_abort(wr_abort[0]),
    .wr_ack(wr_ack[0]),
    .wr_applied(wr_applied[0])
  );

  ecmp_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .hdr_valid(station_valid[1]),
    .hdr_data(station_data[1]),
    .slot_grant(station_grant[1]),
    .res_valid(slice_valid[1]),
    .res_data(slice_data[1]),
    .wr_valid(wr_valid[1]),
    .wr_table(wr_table[1]),
    .wr_addr(wr_addr[1]),
    .wr_data(wr_data[1]),
    .wr_abort(wr_abort[1]),
    .wr_ack(wr_ack[1]),
    .wr_applied(wr_applied[1])
  );

  ecmp_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .hdr_valid(station_valid[2]),
    .hdr_data(station_data[2]),
    .slot_grant(station_grant[2]),
    .res_valid(slice_valid[2]),
    .res_data(slice_data[2]),
    .wr_valid(wr_valid[2]),
    .wr_table(wr_table[2]),
    .wr_addr(wr_addr[2]),
    .wr_data(wr_data[2]),
    .wr_abort(wr_abort[2]),
    .wr_ack(wr_ack[2]),
    .wr_applied(wr_applied[2])
  );

  ecmp_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .hdr_valid(station_valid[3]),
    .hdr_data(station_data[3]),
    .slot_grant(station_grant[3]),
    .res_valid(slice_valid[3]),
    .res_data(slice_data[3]),
    .wr_valid(wr_valid[3]),
    .wr_table(wr_table[3]),
    .wr_addr(wr_addr[3]),
    .wr_data(wr_data[3]),
    .wr_abort(wr_abort[3]),
    .wr_ack(wr_ack[3]),
    .wr_applied(wr_applied[3])
  );

  ecmp_slice u_slice4 (
    .clk(clk),
    .rst_n(slice_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .hdr_valid(station_valid[4]),
    .hdr_data(station_data[4]),
    .slot_grant(station_grant[4]),
    .res_valid(slice_valid[4]),
    .res_data(slice_data[4]),
    .wr_valid(wr_valid[4]),
    .wr_table(wr_table[4]),
    .wr_addr(wr_addr[4]),
    .wr_data(wr_data[4]),
    .wr_abort(wr_abort[4]),
    .wr_ack(wr_ack[4]),
    .wr_applied(wr_applied[4])
  );

  ecmp_slice u_slice5 (
    .clk(clk),
    .rst_n(slice_rst_n[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .hdr_valid(station_valid[5]),
    .hdr_data(station_data[5]),
    .slot_grant(station_grant[5]),
    .res_valid(slice_valid[5]),
    .res_data(slice_data[5]),
    .wr_valid(wr_valid[5]),
    .wr_table(wr_table[5]),
    .wr_addr(wr_addr[5]),
    .wr_data(wr_data[5]),
    .wr_abort(wr_abort[5]),
    .wr_ack(wr_ack[5]),
    .wr_applied(wr_applied[5])
  );

  ecmp_slice u_slice6 (
    .clk(clk),
    .rst_n(slice_rst_n[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .hdr_valid(station_valid[6]),
    .hdr_data(station_data[6]),
    .slot_grant(station_grant[6]),
    .res_valid(slice_valid[6]),
    .res_data(slice_data[6]),
    .wr_valid(wr_valid[6]),
    .wr_table(wr_table[6]),
    .wr_addr(wr_addr[6]),
    .wr_data(wr_data[6]),
    .wr_abort(wr_abort[6]),
    .wr_ack(wr_ack[6]),
    .wr_applied(wr_applied[6])
  );

  ecmp_slice u_slice7 (
    .clk(clk),
    .rst_n(slice_rst_n[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .hdr_valid(station_valid[7]),
    .hdr_data(station_data[7]),
    .slot_grant(station_grant[7]),
    .res_valid(slice_valid[7]),
    .res_data(slice_data[7]),
    .wr_valid(wr_valid[7]),
    .wr_table(wr_table[7]),
    .wr_addr(wr_addr[7]),
    .wr_data(wr_data[7]),
    .wr_abort(wr_abort[7]),
    .wr_ack(wr_ack[7]),
    .wr_applied(wr_applied[7])
  );

  // result stations
  ecmp_result_station u_result_station0 (
    .clk(clk),
    .rst_n(station_rst_n[0]),
    .slice_valid(slice_valid[0]),
    .slice_data(slice_data[0]),
    .res_valid(res0_valid),
    .res_data(res0_data)
  );

  ecmp_result_station u_result_station1 (
    .clk(clk),
    .rst_n(station_rst_n[1]),
    .slice_valid(slice_valid[1]),
    .slice_data(slice_data[1]),
    .res_valid(res1_valid),
    .res_data(res1_data)
  );

  ecmp_result_station u_result_station2 (
    .clk(clk),
    .rst_n(station_rst_n[2]),
    .slice_valid(slice_valid[2]),
    .slice_data(slice_data[2]),
    .res_valid(res2_valid),
    .res_data(res2_data)
  );

  ecmp_result_station u_result_station3 (
    .clk(clk),
    .rst_n(station_rst_n[3]),
    .slice_valid(slice_valid[3]),
    .slice_data(slice_data[3]),
    .res_valid(res3_valid),
    .res_data(res3_data)
  );

  ecmp_result_station u_result_station4 (
    .clk(clk),
    .rst_n(station_rst_n[4]),
    .slice_valid(slice_valid[4]),
    .slice_data(slice_data[4]),
    .res_valid(res4_valid),
    .res_data(res4_data)
  );

  ecmp_result_station u_result_station5 (
    .clk(clk),
    .rst_n(station_rst_n[5]),
    .slice_valid(slice_valid[5]),
    .slice_data(slice_data[5]),
    .res_valid(res5_valid),
    .res_data(res5_data)
  );

  ecmp_result_station u_result_station6 (
    .clk(clk),
    .rst_n(station_rst_n[6]),
    .slice_valid(slice_valid[6]),
    .slice_data(slice_data[6]),
    .res_valid(res6_valid),
    .res_data(res6_data)
  );

  ecmp_result_station u_result_station7 (
    .clk(clk),
    .rst_n(station_rst_n[7]),
    .slice_valid(slice_valid[7]),
    .slice_data(slice_data[7]),
    .res_valid(res7_valid),
    .res_data(res7_data)
  );

  // table writes
  ecmp_update_engine u_update_engine (
    .clk(clk),
    .rst_n(engine_rst_n),
    .write_request(write_request),
    .write_abort(write_abort),
    .command_table(command_table),
    .command_address(command_address),
    .command_data(command_data),
    .ack(engine_ack),
    .busy(engine_busy),
    .pending(engine_pending),
    .applied(engine_applied),
    .wr_valid(wr_valid),
    .wr_table(wr_table),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_abort(wr_abort),
    .wr_ack(wr_ack),
    .wr_applied(wr_applied)
  );

  // register ring
  ecmp_ring_node #(
    .NODE_ADDRESS(NODE_ADDRESS)
  ) u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_ready(ring_ready),
    .core_rst_n(rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .write_request(write_request),
    .write_abort(write_abort),
    .command_table(command_table),
    .command_address(command_address),
    .command_data(command_data),
    .engine_ack(engine_ack),
    .engine_busy(engine_busy),
    .core_ready(core_ready),
    .engine_pending(engine_pending),
    .engine_applied(engine_applied)
  );

  // own chains are stitched in the layout
  assign scan_out[ScanChains-1:FirstOwnChain] = scan_in[ScanChains-1:FirstOwnChain];

endmodule
