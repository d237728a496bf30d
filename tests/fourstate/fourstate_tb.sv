`timescale 1ns/1ps

module fourstate_tb;
  localparam int PIPELINES = 8;
  localparam int HEADER_BITS = 592;
  localparam int HOP_BITS = 48;
  localparam logic [7:0] NODE_ADDRESS = 8'h10;
  localparam real PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 10.007;
  localparam real WATCHDOG_NS = 20000.0;

  // the core registers are cleared one edge after the third, where core_ready falls
  localparam int CORE_ACTS_EDGES = 4;
  localparam int RING_ACTS_EDGES = 2;

  string reset_case;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n;
  logic ring_rst_n;
  logic core_ready;
  logic ring_ready;
  logic [PIPELINES-1:0] hdr_valid;
  logic [HEADER_BITS-1:0] hdr_data [PIPELINES];
  logic [PIPELINES-1:0] slot_grant;
  logic [PIPELINES-1:0] res_valid;
  logic [HOP_BITS-1:0] res_data [PIPELINES];
  logic ring_in_valid;
  logic ring_in_first;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_first;
  logic [15:0] ring_out_data;
  logic scan_en;
  logic [41:0] scan_in;
  logic [41:0] scan_out;

  mopti_ecmp dut (
    .clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n),
    .core_ready(core_ready), .ring_ready(ring_ready),
    .hdr0_valid(hdr_valid[0]), .hdr0_data(hdr_data[0]), .slot0_grant(slot_grant[0]),
    .hdr1_valid(hdr_valid[1]), .hdr1_data(hdr_data[1]), .slot1_grant(slot_grant[1]),
    .hdr2_valid(hdr_valid[2]), .hdr2_data(hdr_data[2]), .slot2_grant(slot_grant[2]),
    .hdr3_valid(hdr_valid[3]), .hdr3_data(hdr_data[3]), .slot3_grant(slot_grant[3]),
    .hdr4_valid(hdr_valid[4]), .hdr4_data(hdr_data[4]), .slot4_grant(slot_grant[4]),
    .hdr5_valid(hdr_valid[5]), .hdr5_data(hdr_data[5]), .slot5_grant(slot_grant[5]),
    .hdr6_valid(hdr_valid[6]), .hdr6_data(hdr_data[6]), .slot6_grant(slot_grant[6]),
    .hdr7_valid(hdr_valid[7]), .hdr7_data(hdr_data[7]), .slot7_grant(slot_grant[7]),
    .res0_valid(res_valid[0]), .res0_data(res_data[0]),
    .res1_valid(res_valid[1]), .res1_data(res_data[1]),
    .res2_valid(res_valid[2]), .res2_data(res_data[2]),
    .res3_valid(res_valid[3]), .res3_data(res_data[3]),
    .res4_valid(res_valid[4]), .res4_data(res_data[4]),
    .res5_valid(res_valid[5]), .res5_data(res_data[5]),
    .res6_valid(res_valid[6]), .res6_data(res_data[6]),
    .res7_valid(res_valid[7]), .res7_data(res_data[7]),
    .ring_in_valid(ring_in_valid), .ring_in_first(ring_in_first), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_first(ring_out_first), .ring_out_data(ring_out_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // the slices' answers and results at their instance pins
  wire [PIPELINES-1:0] slice_wr_ack = {dut.u_slice7.wr_ack, dut.u_slice6.wr_ack, dut.u_slice5.wr_ack,
    dut.u_slice4.wr_ack, dut.u_slice3.wr_ack, dut.u_slice2.wr_ack, dut.u_slice1.wr_ack, dut.u_slice0.wr_ack};
  wire [PIPELINES-1:0] slice_res_valid = {dut.u_slice7.res_valid, dut.u_slice6.res_valid,
    dut.u_slice5.res_valid, dut.u_slice4.res_valid, dut.u_slice3.res_valid, dut.u_slice2.res_valid,
    dut.u_slice1.res_valid, dut.u_slice0.res_valid};

  always #(PERIOD_NS / 2.0) clk = ~clk;
  initial begin
    #(RING_PERIOD_NS * 0.37);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // judging
  bit core_judged = 0;
  bit ring_judged = 0;
  int core_cycles = 0;
  int ring_cycles = 0;
  int unknown_cycles = 0;
  int results = 0;
  int answers = 0;
  int responses = 0;

  function automatic void report_unknown(string name, logic [PIPELINES-1:0] value);
    if ($isunknown(value)) begin
      unknown_cycles++;
      if (unknown_cycles <= 10) $error("FOURSTATE %s is %b at %0.3f ns", name, value, $realtime);
    end
  endfunction

  always @(negedge clk) begin
    if (core_judged) begin
      core_cycles++;
      report_unknown("res_valid", res_valid);
      report_unknown("core_ready", {7'b0, core_ready});
      report_unknown("slice wr_ack", slice_wr_ack);
      report_unknown("slice res_valid", slice_res_valid);
      results += $countones(res_valid === '1 ? res_valid : '0);
      answers += $countones(slice_wr_ack);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_judged) begin
      ring_cycles++;
      report_unknown("ring_ready", {7'b0, ring_ready});
      report_unknown("ring_out_valid", {7'b0, ring_out_valid});
      report_unknown("ring_out_first", {7'b0, ring_out_first});
      if (ring_out_valid === 1'b1 && ring_out_first === 1'b1 && ring_out_data[15] === 1'b1) responses++;
    end
  end

  // judging starts once the first reset of each domain has acted, and stays on
  initial begin
    @(negedge rst_n);
    repeat (CORE_ACTS_EDGES) @(posedge clk);
    core_judged = 1;
  end

  initial begin
    @(negedge ring_rst_n);
    repeat (RING_ACTS_EDGES) @(posedge ring_clk);
    ring_judged = 1;
  end

  // headers on every pipeline in every cycle while traffic is on; the data is
  // unknown while no header is presented. only groups 0 to 3 are used, which the
  // tables hold. empty slots are granted only while the tables load
  bit traffic = 0;
  bit granting = 0;

  always @(posedge clk) begin
    #(PERIOD_NS * 0.1);
    for (int p = 0; p < PIPELINES; p++) begin
      hdr_valid[p] <= traffic;
      slot_grant[p] <= granting && !traffic;
      if (traffic) begin
        for (int word = 0; word < HEADER_BITS / 16; word++) hdr_data[p][word * 16 +: 16] <= 16'($urandom);
        hdr_data[p][8:0] <= 9'($urandom_range(3));
      end else begin
        hdr_data[p] <= 'x;
      end
    end
  end

  // ring frames, each word one ring_clk cycle; a frame waits for ring_ready
  task automatic ring_word(logic first, logic [15:0] word);
    ring_in_valid <= 1'b1;
    ring_in_first <= first;
    ring_in_data <= word;
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.1);
  endtask

  task automatic ring_idle();
    ring_in_valid <= 1'b0;
    ring_in_first <= 1'b0;
    ring_in_data <= 'x;
  endtask

  task automatic ring_frame(logic write, logic [15:0] address, logic [15:0] data);
    while (ring_ready !== 1'b1) begin
      @(posedge ring_clk);
      #(RING_PERIOD_NS * 0.1);
    end
    ring_word(1'b1, {7'b0, write, NODE_ADDRESS});
    ring_word(1'b0, address);
    ring_word(1'b0, data);
    ring_idle();
  endtask

  // a configuration write of the miss next hop (table 3, register 4) in every slice
  task automatic configuration_write(logic [47:0] hop);
    ring_frame(1'b1, 16'd0, hop[15:0]);
    ring_frame(1'b1, 16'd1, hop[31:16]);
    ring_frame(1'b1, 16'd2, hop[47:32]);
    ring_frame(1'b1, 16'd3, 16'd0);
    ring_frame(1'b1, 16'd4, 16'h3004);
    ring_frame(1'b1, 16'd5, 16'h0001);
  endtask

  // one table word, then time for the update engine to finish before the next START
  task automatic table_write(logic [1:0] table_code, logic [8:0] address, logic [63:0] word);
    ring_frame(1'b1, 16'd0, word[15:0]);
    ring_frame(1'b1, 16'd1, word[31:16]);
    ring_frame(1'b1, 16'd2, word[47:32]);
    ring_frame(1'b1, 16'd3, word[63:48]);
    ring_frame(1'b1, 16'd4, {2'b0, table_code, 3'b0, address});
    ring_frame(1'b1, 16'd5, 16'h0001);
    repeat (40) @(posedge ring_clk);
  endtask

  // descriptors 0 to 3 span members 0 to 3, and each member next hops 0 and 1, so
  // lookups read both macros of every table
  task automatic load_tables();
    granting = 1;
    for (int group = 0; group < 4; group++) table_write(2'd0, 9'(group), 64'h2001);
    table_write(2'd1, 9'd0, {2{32'h801}});
    table_write(2'd1, 9'd1, {2{32'h801}});
    table_write(2'd2, 9'd0, 64'h0001_0000_0000_0a00);
    table_write(2'd2, 9'd1, 64'h0001_0000_0000_0b00);
    granting = 0;
  endtask

  task automatic wait_ready();
    fork
      begin
        while (core_ready !== 1'b1) @(posedge clk);
      end
      begin
        while (ring_ready !== 1'b1) @(posedge ring_clk);
      end
    join
  endtask

  // one reset of the case in mid-traffic; with traffic off, nothing is presented for
  // 20 cycles of each clock after the release
  task automatic reset_in_traffic(bit traffic_after);
    bit core = reset_case != "ring";
    bit ring = reset_case != "core";
    traffic = 1;
    // the reset lands in the middle of a write
    fork
      configuration_write(48'h0000_1234_5678 + reset_case.len());
      repeat (185) @(posedge clk);
    join_any
    disable fork;
    ring_idle();
    #(PERIOD_NS * 0.43);
    if (core) rst_n = 0;
    if (ring) ring_rst_n = 0;
    if (!traffic_after) traffic = 0;
    repeat (3) @(posedge ring_clk);
    #(PERIOD_NS * 0.29);
    if (core) rst_n = 1;
    if (ring) ring_rst_n = 1;
    if (traffic_after) begin
      ring_frame(1'b0, 16'd6, 16'hxxxx);
    end else begin
      repeat (20) @(posedge ring_clk);
      traffic = 1;
    end
    wait_ready();
    configuration_write(48'h0000_9abc_def0);
    repeat (200) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", reset_case)) reset_case = "both";
    if (!(reset_case inside {"core", "ring", "both"})) $fatal(1, "FOURSTATE unknown case %s", reset_case);
    scan_en = 0;
    scan_in = '0;
    hdr_valid = '0;
    slot_grant = '0;
    ring_idle();

    // power-up: both resets from the start
    rst_n = 0;
    ring_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    #(PERIOD_NS * 0.31);
    rst_n = 1;
    #(RING_PERIOD_NS * 0.23);
    ring_rst_n = 1;
    wait_ready();
    load_tables();

    reset_in_traffic(1);
    reset_in_traffic(0);
    traffic = 0;
    repeat (30) @(posedge clk);

    $display("FOURSTATE case %s: core outputs judged in %0d cycles, ring outputs in %0d, unknown in %0d",
             reset_case, core_cycles, ring_cycles, unknown_cycles);
    $display("FOURSTATE traffic: %0d results, %0d write answers, %0d ring responses", results, answers, responses);
    if (core_cycles == 0 || ring_cycles == 0) $error("FOURSTATE nothing was judged");
    if (unknown_cycles == 0 && core_cycles > 0 && ring_cycles > 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $error("FOURSTATE watchdog at %0.1f ns", $realtime);
    $display("FOURSTATE FAIL");
    $finish;
  end
endmodule
