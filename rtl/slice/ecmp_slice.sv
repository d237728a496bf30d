module ecmp_slice
  import ecmp_pkg::*;
#(
  parameter int HASHES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [SliceScanChains-1:0] scan_in,
  output logic [SliceScanChains-1:0] scan_out,
  input  logic hdr_valid,
  input  logic [HeaderWidth-1:0] hdr_data,
  input  logic slot_grant,
  output logic res_valid,
  output logic [HopWidth-1:0] res_data,
  input  logic wr_valid,
  input  logic [TableCodeWidth-1:0] wr_table,
  input  logic [WriteAddressWidth-1:0] wr_addr,
  input  logic [WriteDataWidth-1:0] wr_data,
  input  logic wr_abort,
  output logic wr_ack,
  output logic wr_applied
);

  localparam int Latency = SliceLatency;
  localparam int FirstStage = SliceFirstStage;
  localparam int LastStage = FirstStage + Latency - 1;

  assign scan_out = scan_in;

  // a select of HASHES or more picks engine 0
  function automatic logic [ScaleWidth-1:0] pick_hash(
    input logic [HASHES-1:0][ScaleWidth-1:0] hashes,
    input logic [1:0] select
  );
    pick_hash = hashes[0];
    for (int e = 1; e < HASHES; e++) begin
      if (select == 2'(e)) begin
        pick_hash = hashes[e];
      end
    end
  endfunction

  // (hash * size) >> 16, cut to the table's index width
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [MemberIndexWidth-1:0] scale1(
    input logic [ScaleWidth-1:0] hash_half,
    input logic [10:0] size
  );
    logic [ScaleWidth+10:0] product;
    product = hash_half * size;
    scale1 = product[ScaleWidth +: MemberIndexWidth];
  endfunction

  function automatic logic [NextHopIndexWidth-1:0] scale2(
    input logic [ScaleWidth-1:0] hash_half,
    input logic [9:0] size
  );
    logic [ScaleWidth+9:0] product;
    product = hash_half * size;
    scale2 = product[ScaleWidth +: NextHopIndexWidth];
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // reset
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  // valid and bubble pipes
  logic [LastStage:FirstStage] valid;
  logic grant;
  logic bubble_s2;
  logic [NextHopStage:FirstStage+1] bubble;

  assign bubble_s2 = grant & ~valid[FirstStage];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      grant <= 1'b0;
      bubble <= '0;
    end else begin
      valid <= {valid[LastStage-1:FirstStage], hdr_valid};
      grant <= slot_grant;
      bubble <= {bubble[NextHopStage-1:FirstStage+1], bubble_s2};
    end
  end

  // clock gates
  logic header_clk;
  logic write_clk;
  logic [LastStage:FirstStage+1] stage_clk;

  ecmp_clock_gate u_header_gate (
    .clk(clk),
    .enable(hdr_valid),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  ecmp_clock_gate u_write_gate (
    .clk(clk),
    .enable(wr_valid),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  for (genvar s = FirstStage + 1; s <= LastStage; s++) begin : g_stage_gate
    ecmp_clock_gate u_gate (
      .clk(clk),
      .enable(valid[s-1]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[s])
    );
  end

  // stage 2: input register
  logic [HeaderWidth-1:0] header_s2;
  logic write_request;
  logic write_abort;
  logic [TableCodeWidth-1:0] write_table;
  logic [WriteAddressWidth-1:0] write_address;
  logic [WriteDataWidth-1:0] write_data;

  always_ff @(posedge header_clk) begin
    header_s2 <= hdr_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_request <= 1'b0;
      write_abort <= 1'b0;
    end else begin
      write_request <= wr_valid;
      write_abort <= wr_abort;
    end
  end

  // the write registers load only with wr_valid and hold the pending write
  // until it is answered
  always_ff @(posedge write_clk) begin
    write_table <= wr_table;
    write_address <= wr_addr;
    write_data <= wr_data;
  end

  // configuration and table writes
  logic [HASHES-1:0][HashWidth-1:0] seed;
  logic [MaskWidth-1:0] field_mask;
  logic [HopWidth-1:0] miss_hop;
  logic descriptor_write;
  logic member_write;
  logic next_hop_write;
  logic config_write;

  ecmp_write_control u_write_control (
    .clk(clk),
    .reset(reset),
    .request(write_request),
    .abort(write_abort),
    .table_code(write_table),
    .descriptor_slot(bubble_s2),
    .member_slot(bubble[MemberStage]),
    .next_hop_slot(bubble[NextHopStage]),
    .descriptor_write(descriptor_write),
    .member_write(member_write),
    .next_hop_write(next_hop_write),
    .config_write(config_write),
    .ack(wr_ack),
    .applied(wr_applied)
  );

  ecmp_slice_config #(
    .HASHES(HASHES)
  ) u_config (
    .clk(clk),
    .reset(reset),
    .write(config_write),
    .address(write_address),
    .data(write_data[HopWidth-1:0]),
    .seed(seed),
    .field_mask(field_mask),
    .miss_hop(miss_hop)
  );

  // write target. the macros of a table are interleaved on the lowest bit of the word
  // address, so that lookups of neighbouring entries spread over both macros
  logic [RowWidth-1:0] write_row;
  logic write_bank;

  assign write_row = write_address[RowWidth:1];
  assign write_bank = write_address[0];

  // stage 2 to 3: label walker, key builder and descriptor read
  logic [GroupWidth-1:0] group;
  logic entropy_found;
  logic [LabelWidth-1:0] entropy_label;
  logic [KeyWidth-1:0] key;

  assign group = header_s2[GroupLsb +: GroupWidth];

  ecmp_label_walker u_label_walker (
    .count(header_s2[CountLsb +: CountWidth]),
    .entry(header_s2[EntryLsb +: Entries * EntryWidth]),
    .found(entropy_found),
    .label(entropy_label)
  );

  ecmp_key_builder u_key_builder (
    .header(header_s2),
    .field_mask(field_mask),
    .entropy_found(entropy_found),
    .entropy_label(entropy_label),
    .key(key)
  );

  logic [RowWidth-1:0] descriptor_row;
  logic [1:0] descriptor_enable;
  logic [1:0] descriptor_bank_write;
  logic [1:0][DescriptorWordWidth-1:0] descriptor_read;

  assign descriptor_row = valid[DescriptorStage] ? group[RowWidth:1] : write_row;

  for (genvar b = 0; b < 2; b++) begin : g_descriptor
    assign descriptor_bank_write[b] = descriptor_write && write_bank == 1'(b);
    assign descriptor_enable[b] = (valid[DescriptorStage] && group[0] == 1'(b)) | descriptor_bank_write[b];
  end

  ecmp_sram_256x32 u_descriptor_bank0 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(descriptor_enable[0]),
    .write(descriptor_bank_write[0]),
    .address(descriptor_row),
    .write_data(write_data[DescriptorWordWidth-1:0]),
    .read_data(descriptor_read[0])
  );

  ecmp_sram_256x32 u_descriptor_bank1 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(descriptor_enable[1]),
    .write(descriptor_bank_write[1]),
    .address(descriptor_row),
    .write_data(write_data[DescriptorWordWidth-1:0]),
    .read_data(descriptor_read[1])
  );

  // stage 3
  logic [KeyWidth-1:0] key_s3;
  logic descriptor_bank_s3;

  always_ff @(posedge stage_clk[3]) begin
    key_s3 <= key;
    descriptor_bank_s3 <= group[0];
  end

  // stage 3 to 4: hashes and descriptor capture
  logic [HASHES-1:0][HashWidth-1:0] hash;

  // reserved fields are never read
  // verilator lint_off UNUSEDSIGNAL
  descriptor_t descriptor;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar e = 0; e < HASHES; e++) begin : g_engine
    ecmp_crc #(
      .POLYNOMIAL(Polynomial[e])
    ) u_crc (
      .key(key_s3),
      .seed(seed[e]),
      .hash(hash[e])
    );
  end

  assign descriptor = descriptor_read[descriptor_bank_s3];

  // the selects come from the descriptor macro early in the cycle, so the
  // hash halves are picked here and the level-1 scale stage holds only the
  // multiplier
  logic [HASHES-1:0][ScaleWidth-1:0] hash_high;
  logic [HASHES-1:0][ScaleWidth-1:0] hash_low;

  for (genvar e = 0; e < HASHES; e++) begin : g_half
    assign hash_high[e] = hash[e][HashWidth-1:ScaleWidth];
    assign hash_low[e] = hash[e][ScaleWidth-1:0];
  end

  // stage 4
  logic [ScaleWidth-1:0] level1_hash;
  logic [ScaleWidth-1:0] level2_hash;
  logic descriptor_valid_s4;
  logic [9:0] base1_s4;
  logic [10:0] size1_s4;

  always_ff @(posedge stage_clk[4]) begin
    level1_hash <= pick_hash(hash_high, descriptor.select1);
    level2_hash <= pick_hash(hash_low, descriptor.select2);
    descriptor_valid_s4 <= descriptor.valid;
    base1_s4 <= descriptor.base1;
    size1_s4 <= descriptor.size1;
  end

  // stage 5: level-1 scale
  logic [MemberIndexWidth-1:0] base1_s5;
  logic [MemberIndexWidth-1:0] scaled1_s5;
  logic [ScaleWidth-1:0] level2_hash_s5;
  logic hit_s5;

  always_ff @(posedge stage_clk[5]) begin
    base1_s5 <= base1_s4;
    scaled1_s5 <= scale1(level1_hash, size1_s4);
    level2_hash_s5 <= level2_hash;
    hit_s5 <= descriptor_valid_s4 && size1_s4 != '0;
  end

  // stage 5 to 6: level-1 add and member read
  logic [MemberIndexWidth-1:0] member_index;
  logic [RowWidth-1:0] member_row;
  logic [1:0] member_enable;
  logic [1:0] member_bank_write;
  logic [1:0][MemberWordWidth-1:0] member_read;

  assign member_index = base1_s5 + scaled1_s5;
  assign member_row = valid[MemberStage] ? member_index[RowWidth+1:2] : write_row;

  // only a lookup that can still hit reads the member and next-hop tables
  for (genvar b = 0; b < 2; b++) begin : g_member
    assign member_bank_write[b] = member_write && write_bank == 1'(b);
    assign member_enable[b] = (valid[MemberStage] && hit_s5 && member_index[1] == 1'(b)) | member_bank_write[b];
  end

  ecmp_sram_256x64 u_member_bank0 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(member_enable[0]),
    .write(member_bank_write[0]),
    .address(member_row),
    .write_data(write_data),
    .read_data(member_read[0])
  );

  ecmp_sram_256x64 u_member_bank1 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(member_enable[1]),
    .write(member_bank_write[1]),
    .address(member_row),
    .write_data(write_data),
    .read_data(member_read[1])
  );

  // stage 6
  logic member_bank_s6;
  logic member_half_s6;
  logic [ScaleWidth-1:0] level2_hash_s6;
  logic hit_s6;

  always_ff @(posedge stage_clk[6]) begin
    member_bank_s6 <= member_index[1];
    member_half_s6 <= member_index[0];
    level2_hash_s6 <= level2_hash_s5;
    hit_s6 <= hit_s5;
  end

  // stage 6 to 7: member select
  logic [MemberWordWidth-1:0] member_word;

  // verilator lint_off UNUSEDSIGNAL
  member_t member;
  // verilator lint_on UNUSEDSIGNAL

  assign member_word = member_read[member_bank_s6];
  assign member = member_half_s6 ? member_word[63:32] : member_word[31:0];

  // stage 7
  logic [8:0] base2_s7;
  logic [9:0] size2_s7;
  logic [ScaleWidth-1:0] level2_hash_s7;
  logic hit_s7;

  always_ff @(posedge stage_clk[7]) begin
    base2_s7 <= member.base2;
    size2_s7 <= member.size2;
    level2_hash_s7 <= level2_hash_s6;
    hit_s7 <= hit_s6 && member.valid && member.size2 != '0;
  end

  // stage 8: level-2 scale
  logic [NextHopIndexWidth-1:0] base2_s8;
  logic [NextHopIndexWidth-1:0] scaled2_s8;
  logic hit_s8;

  always_ff @(posedge stage_clk[8]) begin
    base2_s8 <= base2_s7;
    scaled2_s8 <= scale2(level2_hash_s7, size2_s7);
    hit_s8 <= hit_s7;
  end

  // stage 8 to 9: level-2 add and next-hop read
  logic [NextHopIndexWidth-1:0] next_hop_index;
  logic [RowWidth-1:0] next_hop_row;
  logic [1:0] next_hop_enable;
  logic [1:0] next_hop_bank_write;
  logic [1:0][NextHopWordWidth-1:0] next_hop_read;

  assign next_hop_index = base2_s8 + scaled2_s8;
  assign next_hop_row = valid[NextHopStage] ? next_hop_index[RowWidth:1] : write_row;

  for (genvar b = 0; b < 2; b++) begin : g_next_hop
    assign next_hop_bank_write[b] = next_hop_write && write_bank == 1'(b);
    assign next_hop_enable[b] = (valid[NextHopStage] && hit_s8 && next_hop_index[0] == 1'(b)) | next_hop_bank_write[b];
  end

  ecmp_sram_256x64 u_next_hop_bank0 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(next_hop_enable[0]),
    .write(next_hop_bank_write[0]),
    .address(next_hop_row),
    .write_data(write_data),
    .read_data(next_hop_read[0])
  );

  ecmp_sram_256x64 u_next_hop_bank1 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(next_hop_enable[1]),
    .write(next_hop_bank_write[1]),
    .address(next_hop_row),
    .write_data(write_data),
    .read_data(next_hop_read[1])
  );

  // stage 9
  logic next_hop_bank_s9;
  logic hit_s9;

  always_ff @(posedge stage_clk[9]) begin
    next_hop_bank_s9 <= next_hop_index[0];
    hit_s9 <= hit_s8;
  end

  // stage 9 to 10: next-hop capture
  // verilator lint_off UNUSEDSIGNAL
  next_hop_t next_hop;
  // verilator lint_on UNUSEDSIGNAL

  assign next_hop = next_hop_read[next_hop_bank_s9];

  // stage 10
  logic [HopWidth-1:0] hop_s10;
  logic hit_s10;

  always_ff @(posedge stage_clk[10]) begin
    hop_s10 <= next_hop.hop;
    hit_s10 <= hit_s9 & next_hop.valid;
  end

  // stage 11: output register
  assign res_valid = valid[LastStage];

  always_ff @(posedge stage_clk[LastStage]) begin
    res_data <= hit_s10 ? hop_s10 : miss_hop;
  end

endmodule
