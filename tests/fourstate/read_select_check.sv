// the SRAMs' clocks are gated, so a macro that was not read keeps its last word and a
// select that names it returns a stale but plausible word. every capture of read data
// must select the macro that was read, not written, at the edge before, and take its word
module ecmp_read_select_check #(
  parameter string TABLE = "",
  parameter int WIDTH = 64
) (
  input logic clk,
  input logic capture,
  input logic select,
  input logic [1:0] enable,
  input logic [1:0] write,
  input logic [WIDTH-1:0] data,
  input logic [1:0][WIDTH-1:0] read_data
);

  logic [1:0] read_before;
  int captures = 0;
  int unknown = 0;
  int stale = 0;

  always @(posedge clk) begin
    read_before <= enable & ~write;
  end

  always @(posedge clk) begin
    if (capture === 1'b1) begin
      if ($isunknown({select, read_before})) begin
        unknown++;
      end else begin
        captures++;
        if (!read_before[select]) begin
          stale++;
          if (stale <= 3) $error("FOURSTATE %m: %s select is %0d at %0.3f ns, macros read %b", TABLE, select,
                                 $realtime, read_before);
        end else if (data !== read_data[select]) begin
          stale++;
          if (stale <= 3) $error("FOURSTATE %m: %s word is %h at %0.3f ns, macro %0d read %h", TABLE, data,
                                 $realtime, select, read_data[select]);
        end
      end
    end
  end

  final $display("FOURSTATE read select %s: %0d captures, %0d unknown, %0d stale", TABLE, captures, unknown, stale);

endmodule

// member and next-hop words are used only by a lookup that still hits
bind ecmp_slice ecmp_read_select_check #(.TABLE("descriptor"), .WIDTH(ecmp_pkg::DescriptorWordWidth))
  u_descriptor_select_check (
  .clk(clk),
  .capture(valid[ecmp_pkg::DescriptorStage + 1]),
  .select(descriptor_bank_s3),
  .enable(descriptor_enable),
  .write(descriptor_bank_write),
  .data(descriptor),
  .read_data(descriptor_read)
);

bind ecmp_slice ecmp_read_select_check #(.TABLE("member")) u_member_select_check (
  .clk(clk),
  .capture(valid[ecmp_pkg::MemberStage + 1] & hit_s6),
  .select(member_bank_s6),
  .enable(member_enable),
  .write(member_bank_write),
  .data(member_word),
  .read_data(member_read)
);

bind ecmp_slice ecmp_read_select_check #(.TABLE("next_hop")) u_next_hop_select_check (
  .clk(clk),
  .capture(valid[ecmp_pkg::NextHopStage + 1] & hit_s9),
  .select(next_hop_bank_s9),
  .enable(next_hop_enable),
  .write(next_hop_bank_write),
  .data(next_hop),
  .read_data(next_hop_read)
);
