module ecmp_slice_config
  import ecmp_pkg::*;
#(
  parameter int HASHES = 2
) (
  input  logic clk,
  input  logic reset,
  input  logic write,
  input  logic [WriteAddressWidth-1:0] address,
  input  logic [HopWidth-1:0] data,
  output logic [HASHES-1:0][HashWidth-1:0] seed,
  output logic [MaskWidth-1:0] field_mask,
  output logic [HopWidth-1:0] miss_hop
);

  // seeds of engines that are not built have no register
  always_ff @(posedge clk) begin
    for (int e = 0; e < HASHES; e++) begin
      if (reset) begin
        seed[e] <= SeedReset;
      end else if (write && address == WriteAddressWidth'(ConfigSeed + e)) begin
        seed[e] <= data[HashWidth-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      field_mask <= MaskReset;
    end else if (write && address == WriteAddressWidth'(ConfigMask)) begin
      field_mask <= data[MaskWidth-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_hop <= MissHopReset;
    end else if (write && address == WriteAddressWidth'(ConfigMissHop)) begin
      miss_hop <= data[HopWidth-1:0];
    end
  end

endmodule
