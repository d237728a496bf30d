module ecmp_write_control
  import ecmp_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic request,
  input  logic abort,
  input  logic [TableCodeWidth-1:0] table_code,
  input  logic descriptor_slot,
  input  logic member_slot,
  input  logic next_hop_slot,
  output logic descriptor_write,
  output logic member_write,
  output logic next_hop_write,
  output logic config_write,
  output logic ack,
  output logic applied
);

  logic held;
  logic pending;
  logic performed;
  logic cleared;

  // a table write is pending from the cycle in which it reaches the input
  // register, so a slot in that same cycle already performs it
  assign config_write = request && table_code == TableConfig;
  assign pending = held | (request && table_code != TableConfig);

  assign descriptor_write = pending && table_code == TableDescriptor && descriptor_slot;
  assign member_write = pending && table_code == TableMember && member_slot;
  assign next_hop_write = pending && table_code == TableNextHop && next_hop_slot;
  assign performed = descriptor_write | member_write | next_hop_write;

  // a slot in the abort's own cycle still wins
  assign cleared = pending & abort & ~performed;

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
      ack <= 1'b0;
    end else begin
      held <= pending & ~performed & ~cleared;
      ack <= config_write | performed | cleared;
    end
  end

  // only read beside ack
  always_ff @(posedge clk) begin
    applied <= ~cleared;
  end

endmodule
